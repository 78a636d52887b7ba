Release 1.1: the outlier count ECO
==================================

Release 1.1 adds a 28-bit outlier count to each lane, read at 0x0110 + 0x20 L, and a release
field in ``ID``, as a functional ECO on the routed 1.0 database. The plan and its review rows E1
to E6 are in the plan's section "Release 1.1: outlier count, as a functional ECO" and the design
review's section "Release 1.1".

Run 13 is ``make outliers_signoff SIGNOFF_FLAGS=--record THREADS=8 CORES=8`` from a clean
checkout of commit ``21606c9`` with the locked files beside it. It rebuilt the 1.0 flow to its
``10_eco`` stage, patched and synthesized the RTL, ran the five ECO stages, the GDS, the pictures
and the hand-off report, and then the whole sign-off of ``signoff/pershore_fpc_outliers.toml``,
in 32 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  rtl          6 of 6 items passed, 886 s
   PASS  slack        36 of 36 items passed, 488 s
   PASS  ir           2 of 2 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 1510 s
   PASS  mutants      2 of 2 items passed, 1623 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pershore_fpc-outliers: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's scan flush and four-state run then failed, because ``scripts/project_checks.sh``
passed the ECO layout's path to them as a relative path and the simulator could not open its file
list from its own folder. The script now resolves the path (commit ``fda3087``). Rerun on run 13's
build with that script, every project check passes on the ECO layout:

.. code-block:: text

   PASS  pershore_fpc_insertion_delay  clk 318.7 gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk;reg_clk 71.1 u_regs.reg_rdata[19]$_DFFE_PP_/CLK; worst 318.7 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +303.6;lane 1 +299.6;
   PASS  pershore_fpc_slvt_share: 1.67% SLVT (1532 of 91536 placed logic cells, limit 32%; ...)
   PASS  pershore_fpc_scan_flush: 16 chains, 20494 flops, lengths 1359/1360/1360/1359/1360/1360/1359/1360/1360/1359/1360/1360/1359/1360/1356/103, 2720 shifts at 10 ns, 3 s
   PASS  pershore_fpc_xcheck: rtl 0 unknown in 1199 clk and 300 reg_clk checks, 0 s; netlist 0 unknown in 1199 clk and 300 reg_clk checks, 1 s
   project checks: 0 failed, 0 open

The same build's ``build/10_eco.def``, the 1.0 routed database that the ECO starts from, has the
SHA-256 ``23173a2910d0c3123bb37a55488466bc488af627544408d79b412421de105f8d``, the one a clean
rebuild of ``a0e1a92`` at eight threads gives. ``make signoff`` therefore still rebuilds release
1.0's layout from this checkout. The ECO's routed DEF of run 13 is byte for byte the one of the
development build, so the stages repeat exactly.

The patch
---------

The patched RTL synthesizes to 77,624 cells against 1.0's 77,280. ``scripts/outliers_patch.py``
compares it with the 1.0 layout's netlist by register name and finds:

- 56 new registers, the two lanes' ``outliers[27:0]``, each clocked with its lane's ``STALL``
  register (checked in the patched netlist)
- 330 gates in their fan-in cones and in the cones of the two kept read terms
  (``u_regs.outliers_read[27:0]`` and ``u_regs.release_read``): AND2 49, AND3 11, AND4 12, AND5
  7, AO21 9, AO32 77, AO33 1, AO332 14, AOI21 1, AOI211 2, BUF 2, INV 104, NAND2 2, NOR2 7,
  OA21 1, OA211 18, OA332 1, OR2 5, OR3 6, XNOR2 1
- 29 read data flops that take a term, each through one added OR2 (``u_regs.core_rdata[27:0]``
  and ``u_regs.reg_rdata[4]``)
- 88 nets of the layout where the cones start, all register outputs

Every cone ends at a register of the layout, so no port or constant is reached, and no copied gate
was left without a load (0 swept). The table ``eco/outliers_terms.txt`` names the flop of each
kept term, and the script stops if that flop does not read the term in the patched netlist.

The cells added are the patch and the buffers its paths need:

=======================================  =====
Kind                                     Cells
=======================================  =====
New flops (SDFHx1, scan)                 56
Cone gates                               330
Read-term OR gates                       29
Scan buffers (BUFx4), both ends of the
25 chain links over 40 um                50
Hold buffers (BUFx2)                     4
Total, the ``cells_added`` bound         469
=======================================  =====

The repair round also swapped 11 of the cone gates to SLVT or a larger size (the carry chain of
lane 0's counter), and no 1.0 cell. Sign-off counts 469 cells added, 0 removed, 0 moved and 0
resized, and 1,451 nets rerouted.

Where the new cells went
------------------------

Every 1.0 cell was locked and the filler cells were removed, so the new cells went into the fill
gaps nearest their seed places. The farthest moved 3.54 um from its seed. The picture
``build/outliers/outliers_cells.png`` (``doc/outliers_cells.png``) shows them.

- The detect gates sit beside the quantizer's output registers. Each gate that reads
  ``u_quantizer.out_symbol`` or ``out_valid`` lies 1.1 to 6.8 um from the nearest such register in
  lane 0 and 3.1 to 13.1 um in lane 1, whose six symbol registers are spread over 115 um along
  their lookups (E2).
- Each counter flop takes a clock leaf of its lane's gated branch, below the clock gate that
  drives ``STALL``, four flops a leaf on the seven leaves nearest the lane's quantizer output
  (lane 0: leaves 83, 84, 86, 87, 88, 89 and 91 of ``_020670_``; lane 1: leaves 30, 33, 37, 39,
  41, 43 and 51 of ``_020669_``), and is seeded at that leaf's buffer (E1, E2).
- The incrementer lies between the flops, and the read-term AND gates run south to the 29 OR
  gates at the read data flops near the south edge, so only the count bits cross the die.

Scan
----

Each new flop went in ahead of the nearest flop of a core chain, pairs taken nearest first, with
at most four new flops a chain. Chains 0 to 13 grew by four flops each (1359 or 1360 flops), and
chains 14 and 15 kept 1356 and 103. Four more inverting stages leave each chain's inversion as it
was. The links to the chosen flops measure 0.27 to 142.6 um (median 21.8 um), because the
chains are vertical strips and every one crosses both lanes' halves (E6). A first layout without
buffers left one scan input at 0.323 ns of slew against the 0.32 ns limit, at the end of a
140 um link. Both ends of each of the 25 links over 40 um are now driven by a BUFx4, and the
electrical check passes. The scan flush through all 16 chains passes on the ECO netlist.

Routing
-------

The route stage took the wires off 680 nets on a pin of a new cell and 785 nets with an M1 or M2
wire or via over a new cell or within 0.054 um of it (E3), and rerouted them incrementally with
no violation. The repair round rerouted the nets on the resized and added cells again. The
sign-off's routing, DRC and LVS checks pass on the result.

Timing and hold
---------------

At global route the new counters' carry chain, built by synthesis as a ripple of AND2 cells,
missed setup by 13.8 ps at SS, with its launching and capturing flops on leaves 36 ps apart. The
repair round ran ``repair_timing -setup`` with every 1.0 cell held untouched, which swapped the
11 gates above and gave the new paths 60 ps in the flow's view (+88.0 ps at sign-off).

A first hold repair with a 5 ps margin on the whole design added 1,264 buffers to 1.0 paths that
sit between 3 and 5 ps, so hold is now judged at the ends of new paths alone: the D and SI
inputs of the new flops and the flop inputs that a new cell drives. Four SI inputs of lane 1's
new flops had 3.6 to 5.3 ps in the flow's view and each got a BUFx2 in front. The worst hold at
FF is now the 1.0 scan path of run 11 (E4).

Figures
-------

=======================================  =========================  =========================
Figure                                   Run 11 (1.0)               Run 13 (1.1)
=======================================  =========================  =========================
Setup at SS, func                        +262.0 ps                  +88.0 ps (new counter)
Hold at FF, func and shift               +6.2 ps                    +6.2 ps (1.0 scan path)
Insertion delay at SS                    317.2 ps, histogram SRAM   318.7 ps, same pin
Recursion slack at SS, lane 0 and 1      +313.2, +301.8 ps          +303.6, +299.6 ps
Power in the workload run at SS          40.75 mW (40.7498)         40.75 mW (40.7481), see below
Static IR drop, VDD and VSS              1.49%, 1.54%               1.49%, 1.54%
Synthesized cells                        77,280                     77,624 (patched RTL)
Placed logic cells                       91,067                     91,536
Cell area                                14,298 um2                 14,355 um2
Wire length                              504,466 um                 524,262 um
Clock sinks of ``clk``                   20,345                     20,401
=======================================  =========================  =========================

The recursion and insertion figures come from the hand-off report, which uses the place-and-route
tool's extraction. Lane 0's loop lost 9.6 ps and keeps 303.6 ps. Of that, 7.7 ps is at the one
net of the loop that was rerouted because its wires ran over a new cell (``_076804_``, 27.3 um
against 30.0 um, but with a slower edge at its INVx5 load), and 2.0 ps is a later clock at the
launching flop.

The wire length grew by 19,796 um (3.9%), measured net by net in the two DEFs:

- 17,349 um on the 469 new nets, of which 5,055 um is on the buffered scan links, 2,992 um on
  the 28 read-term nets to the south edge and 2,364 um on the 56 count bits
- 2,447 um more on the 821 rerouted 1.0 nets whose wires changed

Power against release 1.0
-------------------------

Run 13 reads 40.7481 mW against run 11's 40.7498 mW, 1.7 uW less, although the ECO added 469
cells and 19,796 um of wire. The two figures are right, but they do not show that 1.1 draws the
same power as 1.0. We reran the power check of both releases from one checkout of ``f9acb21``
(``signoff run ... --only power``, signoff 1.6d), which repeated 40.7498 mW on the 1.0 layout and
gave an instance table and activity for 1.1 identical to run 13's. ``scripts/compare_power.py``
then split the two ``power/instances.tsv`` files, with the added cells taken from the two DEFs:

=====================================================  ==========
Part of the change (uW, SS)                            Total
=====================================================  ==========
469 new cells                                          +48.6
1.0 cells: SRAMs                                       -32.8
1.0 cells: flops                                       -18.6
1.0 cells: clock tree and other logic                  +1.2
Whole block                                            -1.7
=====================================================  ==========

The new cells carry activity. The workload's escape counts are 1,247 on lane 0 and 964 on lane 1,
which the bench reads back from the counters and checks against the model. The counters run on
the lane's gated branch, which is open for 84.5% of the run, and most of their 39.4 uW is the
internal power of the 56 flops' clock pins. The 14 clock leaf buffers that now drive them gain
7.6 uW.

The 1.0 cells lose power because the run is longer, not because they switch less. The 1.1 bench
reads ``OUTLIERS`` after each ``START``, during each job and at the end, which makes its workload
run 487.9 ns (0.335%) longer while the lanes' clock gates are closed. The lanes' toggles stay
the same and are averaged over a longer run. The SRAMs' Liberty power, divided by the longer run,
predicts -33.0 uW, as measured. We estimate that over the same run length 1.1 reads about
40.82 mW, 0.07 mW (0.17%) above 1.0. That estimate scales each 1.0 cell's power by its toggle
counts and was not measured by a power run over aligned windows. The 40.75 mW stands as the
figure of 1.1's own workload run. The energy of the workload rose by 19.6 nJ (0.33%).

Bench, coverage and mutants
---------------------------

The patched bench ran its seven runs in 2.8 s, and each of its new checks failed on a hand-broken
copy of the patched RTL (a START that does not clear the count, a count behind a gate without
the START term, a count that misses special values or escapes, an ignored START that clears, and
an ``ID`` left at 0x5046_0102). Coverage is 100% of lines and 99.8% of branches. The drawn
mutants gave 29 of 30 and 16 of 20, with the five survivors of 1.0, whose arguments in
``runs/09_mutants.rst`` still hold on the patched RTL. No drawn mutant fell in the new logic, so
twelve were made by hand there. Nine were caught, and the three that survive are equivalent:
``core_access`` stuck at 1 in ``outliers_read``, and ``port_state == PORT_IDLE`` or ``!port_we``
stuck at 1 in ``release_read``. Each term repeats the load condition of its flops so that the OR
into them is exact, so these terms are redundant in the RTL by design. The hand-made mutants were
not committed.

Not checked
-----------

- DRC ran on 59 of the die's 294 windows, as in 1.0. The draw is the sign-off's own and was not
  aimed at the windows that hold the new cells.
- The SRAMs' timing and power remain estimates, so the power and IR figures are too.
- The ECO's views have not been tried in a top.
