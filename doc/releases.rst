Pershore-FPC releases
=====================

Pershore-FPC has nine signed-off layouts. The chip takes two of them: release 1.1.1 at 800 MHz and release 1.2.1 for the chip's faster part at 1 GHz. Both are new layouts with the mends of five faults that every earlier layout has (section Faults of the earlier layouts). Release 1.0, release 1.1's three layouts, the grade's first layout, revision B and release 1.2 are earlier layouts, which the two hand-off parts supersede for the chip. Each layout is rebuilt from a clean checkout of its commit by one make target, and the SHA-256 of every routed DEF is recorded. The release run of release 1.2 (run 24) rebuilt the five routed DEFs before it with their recorded values, the checkout of run 29 rebuilt all six, and the checkout of run 34 all seven.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 30 24

   * - Layout
     - Commit
     - Runs
     - Routed DEF
     - Rebuilt by
   * - Release 1.0
     - ``a0e1a92``
     - 11, 12
     - ``build/10_eco.def``
     - ``make signoff``
   * - Release 1.1, first layout
     - ``fda3087``
     - 13, 14, 25
     - ``build/outliers/15_repair.def``
     - ``make outliers_signoff``
   * - Release 1.1, low-power layout
     - ``aca8ecf``
     - 27 to 30
     - ``build/lp/10_eco.def``
     - ``make lp_signoff``
   * - 1 GHz grade, first layout
     - ``d88db65``
     - 15 to 18
     - ``build/1g/10_eco.def``
     - ``make grade_1g_signoff``
   * - 1 GHz grade, revision B
     - ``8c35f6a``
     - 19 to 21
     - ``build/1g_spares/10_eco.def``
     - ``make grade_1g_spares_signoff``
   * - Release 1.1, second low-power layout
     - ``624b0fc``
     - 31 to 35
     - ``build/lp2/10_eco.def``
     - ``make lp2_signoff``
   * - Release 1.2
     - ``bf7edf2``
     - 22 to 24, 26
     - ``build/drop_clear/13_final.def``
     - ``make drop_clear_signoff``
   * - Release 1.1.1, hand-off at 800 MHz
     - ``f0f6ff5``
     - 36, 38 to 44
     - ``build/r111/10_eco.def``
     - ``make r111_signoff``
   * - Release 1.2.1, hand-off at 1 GHz
     - ``f0f6ff5``
     - 37 to 44
     - ``build/r121/10_eco.def``
     - ``make r121_signoff``

Figures are at SS (0.63 V, 100 C, 5% OCV) for setup and at FF for hold. The SRAM timing views are typical only, so paths through the SRAMs are estimates. The sign-off figures of runs 11, 13, 17, 20, 23, 28, 33 and 39 are recorded in ``runs/signoff.csv``. In the tables below each column names the run of its figures, and a figure from another run names that run.

Targets
-------

These limits hold for every release. The verdicts are those of every release that the row applies to.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Target
     - Limit
     - Verdict
   * - Setup at SS, ``clk``
     - 1.25 ns (800 MHz), for the grade 1.0 ns (1 GHz), 3% uncertainty
     - met
   * - Register clock ``reg_clk``
     - 5 ns, asynchronous, crossings bounded by one core period
     - met
   * - Hold at FF
     - 10 ps uncertainty
     - met
   * - Scan shift
     - 10 ns
     - met
   * - Port budgets
     - 500 ps in, 560 ps out, 2.5 ns register port
     - met
   * - Insertion delay to every flop and SRAM
     - at most 350 ps at SS
     - met
   * - Skew at the port registers
     - 5% of the period or 30 ps
     - met
   * - Clock slew at TT
     - at most 60 ps
     - met
   * - SLVT share
     - at most 32% of cells
     - met
   * - Outline
     - 1.6:1, long side east-west, 53% at the start of placement
     - met
   * - Pins
     - input west, output east, register port, clocks and test south
     - met
   * - Layers
     - signals M1 to M7, power M8 and M9
     - met
   * - Static IR drop
     - at most 2% on each rail. Releases 1.1.1 and 1.2.1: from the chip's bump feed, the block's share at most 1.7%. Earlier layouts: from the block's M9 pins, the whole 2%
     - met; the earlier layouts' figures leave the chip no share (fault 4)
   * - DRC
     - no class beyond a stock block's
     - met
   * - DRC, whole die (releases 1.1, 1.2, 1.1.1 and 1.2.1, the low-power layouts)
     - every one of the 294 windows checked, no marker in a judged rule
     - met (1.1, run 25), met (1.2, run 26), met (low-power, run 30), met (second low-power, run 35), met (1.1.1 and 1.2.1, run 45)
   * - LVS, routing, antennas
     - clean
     - met
   * - ECO: base cells moved or removed
     - 0
     - met
   * - ECO: cells added
     - release 1.1: the patch's logic with its hold and scan buffers, 469; release 1.2: none, with 24 nets rerouted
     - met
   * - Spare cells
     - 96 groups of 22 LVT cells, every placed logic cell within 20 um of a spare of every kind
     - met
   * - Throughput
     - at least 1996 values per kcycle
     - met
   * - Chunk-end stall
     - at most 47 cycles
     - met
   * - A lane beside the other lane's chunk end
     - one value a cycle; at most 4 cycles over its time alone (``neighbour_stall``)
     - met by 1.1.1 and 1.2.1 (0 extra); missed by every earlier layout (fault 1)
   * - Bit-exact against the model
     - every bench run
     - met
   * - Recursion slack at SS
     - reported
     - reported
   * - Size
     - about 50,000 placed cells
     - over plan
   * - Coverage
     - 90% of lines and branches
     - met
   * - Mutants
     - 85% of all, 70% in control
     - met
   * - Power
     - reported; the low-power layout at most 36.7 mW, the second low-power layout and release 1.1.1 at most 34.0 mW in the workload run at SS
     - reported; met by the low-power layouts (33.77 mW, run 28; 33.33 mW, run 33) and release 1.1.1 (33.93 mW, run 42)

Hand-off views
--------------

The top takes the block as a hard macro. Every layout's views are written from the routed database that its sign-off judged: ``make views`` for release 1.0 into ``build/views/``, ``make outliers_views`` for release 1.1 into ``build/outliers/views/``, ``make grade_1g_views`` for the grade's first layout into ``build/1g/views/``, ``make grade_1g_spares_views`` for revision B into ``build/1g_spares/views/``, ``make drop_clear_views`` for release 1.2 into ``build/drop_clear/views/``, ``make lp_views`` for the first low-power layout into ``build/lp/views/``, ``make lp2_views`` for the second into ``build/lp2/views/``, and ``make r111_views`` and ``make r121_views`` for releases 1.1.1 and 1.2.1 into ``build/r111/views/`` and ``build/r121/views/``. Their first build is recorded in the run record "First hand-off views" (run 08).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``pershore_fpc.gds``
     - link to the merged and filled GDS that sign-off judges
   * - ``pershore_fpc.lef``
     - abstract of 209.358 x 132.57 um, signal pins on M4 to M7 at their edges, VDD and VSS on the M9 straps, M1 to M7 closed, M8 blocked over the block's straps only
   * - ``pershore_fpc_ss.lib``, ``pershore_fpc_ff.lib``
     - timing models of the func mode, each written with its own corner's libraries
   * - ``pershore_fpc_ss.spef``, ``pershore_fpc_ff.spef``
     - parasitics from the kit's rules and the sign-off's cut resistances (one extraction, since ASAP7 has one rules model)
   * - ``pershore_fpc.v``, ``pershore_fpc_physical.v``
     - final netlist without and with taps and fill, the second with supply connections
   * - ``pershore_fpc_func_ss.sdc``, ``pershore_fpc_func_ff.sdc``, ``pershore_fpc_shift_ss.sdc``, ``pershore_fpc_shift_ff.sdc``
     - the constraints the block was closed to, written from the routed design for each mode and corner with that corner's parasitics, so that the port delays name the reference register that the sign-off picks at that corner. Views written before run 39 have one file a mode, ``pershore_fpc_func.sdc`` and ``pershore_fpc_shift.sdc``
   * - ``pershore_fpc_spares.tsv``
     - revision B, release 1.2 and release 1.2.1: every spare cell, in release 1.2 with the gate that uses it
   * - ``pershore_fpc_patch.tsv``, ``pershore_fpc_masks.tsv``
     - release 1.2 only: the spares used and the pins moved, and the layers whose masks change

The models' setup and hold arcs include the block's 5% derates and leave out clock uncertainty. Their clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as it does any cell's. The read-back figures of each layout's views are given in its section below.

Weak or unchecked in every layout
---------------------------------

- The SRAM timing views are typical only, and the SRAM power is the specification's estimate, so paths through the SRAMs, the power and the IR drop are estimates.
- Up to release 1.2, the IR figure is taken with the block fed over its whole M9 pins, which gives the block the whole 2% (fault 4). Releases 1.1.1 and 1.2.1 are judged on the chip's bump feed with the block's share of 1.7% (integration notes, section Power).
- ASAP7 has no antenna rules and no LVS deck, so the LVS check traces metal and vias to the cells' pins and extracts no device (run 11).
- No release's views have been tried in a top, shift mode is not read back from the timing models, and the physical netlist has not been through LVS at the top (runs 12 and 21).
- The block is about 80% above the planned 50,000 placed cells with two lanes, mostly the two 64-entry code tables of each lane and the builder's storage (run 00). Three lanes would be further off, so ``LANES`` stays 2.

The block is one flat level, so flat timing across a hierarchy does not apply. The SRAM models are our own, since the kit ships a stub and a model that ORs its writes.

Release 1.0
-----------

Release 1.0 is the block as the design plan and the interface note specify it, with ``ID`` reading 0x5046_0102. It is commit ``a0e1a92`` (tagged ``v1.0`` where the tag was kept).

Run 11, the whole sign-off ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``28ac6b4``, ended ``SIGNOFF PASS`` with 27 checks passing and every project check passing. ``signoff run signoff/pershore_fpc.toml --release`` then passed on the same layout under the release bars (``SIGNOFF PASS``, 29 checks), as run 12 records. ``make signoff`` rebuilds the layout from a clean checkout, and ``make views`` writes its views from it, both into ``build/``: ``build/pershore_fpc.gds``, ``build/views/`` and the hand-off report ``build/reports/handoff_report.txt``, whose release copy is ``runs/11_handoff_report.txt``.

.. code-block:: text

   build/10_eco.def  23173a2910d0c3123bb37a55488466bc488af627544408d79b412421de105f8d

The RTL was frozen at commit ``44a4107``, and since release 1.0 every RTL change is a patch in ``eco/``. Later RTL changes need a reason from a report, a review or a failing test. The outline that 53% utilization gives at the start of placement, derived in the design plan's section Floorplan, is a die of 209.36 x 132.57 um with a core of 205.04 x 128.25 um.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Release 1.0 (run 11)
   * - Setup at SS, ``clk``
     - +262 ps, all 36 setup and hold items pass
   * - Register clock ``reg_clk``
     - crossings bounded to 1.25 ns
   * - Hold at FF
     - +6.2 ps (a scan path)
   * - Scan shift
     - setup +598 ps at SS, hold +6.2 ps at FF
   * - Port budgets
     - held by ``sdc`` and ``slack``
   * - Insertion delay at SS
     - 317.2 ps at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``
   * - Skew at the port registers
     - 5.4 ps
   * - Clock slew at TT
     - 32.3 ps
   * - SLVT share
     - 1.66%
   * - Outline
     - core 205.04 x 128.25 um (1.599), 53.3%, die 27,755 um2 against the goal of 27,755 um2
   * - Pins
     - as required
   * - Layers
     - signals routed on M2 to M7, power on M8 and M9, at least four cuts on every level of every power stack
   * - Static IR drop
     - VDD 1.49% (9.39 mV), VSS 1.54% (9.71 mV)
   * - DRC
     - no marker in a judged rule (59 of 294 windows sampled)
   * - LVS, routing, antennas
     - clean (ASAP7 has no antenna rules and no LVS deck)
   * - ECO: base cells moved or removed
     - not an ECO
   * - ECO: cells added
     - not an ECO
   * - Spare cells
     - none
   * - Throughput
     - 1998
   * - Chunk-end stall
     - 39
   * - Bit-exact against the model
     - seven runs of the 1.0 bench pass on the RTL and, in ``gatesim``, on the synthesized and final netlists
   * - Recursion slack at SS
     - lane 0 +313.2 ps, lane 1 +301.8 ps
   * - Size
     - 77,280 synthesized, 91,067 placed
   * - Coverage
     - 100% and 99.8%
   * - Mutants
     - 29 of 30, 16 of 20, survivors argued equivalent (run 09)
   * - Power
     - 40.75 mW in the workload run at SS, SRAMs as estimates

.. figure:: layout.png
   :alt: Release 1.0 routed layout

   The signed-off block of run 11, drawn by ``make layout_picture``. Release 1.1 keeps its placement cell for cell. Lane 0's plane and histogram SRAMs sit against the north edge and lane 1's, mirrored, against the south edge. Input pins are on the west edge, output pins on the east edge, and register, clock and test pins on the south edge. The M8/M9 power mesh covers the core.

Release 1.0's views read back +261.8 ps of setup at SS and +6.2 ps of hold at FF (run 12).

Run 11's sign-off DRC checked 59 of the die's 294 windows, with no marker in a judged rule and 61,384 markers in 13 rules that stock blocks break too. A second draw of 59 windows on the same GDS (``signoff run --only drc --seed 2``) also passed, with 66,081 markers in 14 unjudged rules. The other windows were not checked. Release 1.0 stays as sampled, and releases 1.1 and 1.2 supersede it for the chip.

Weak or unchecked in release 1.0:

- It has the five faults listed under Faults of the earlier layouts, which releases 1.1.1 and 1.2.1 mend.
- Hold at FF is +6.2 ps, on a scan path. Flat timing at the top may read a few ps less.
- Five mutants survive and are argued equivalent, not proved (run 09).

Release 1.1
-----------

Release 1.1 adds a 28-bit count of each job's outliers, the values sent verbatim, to each lane, read at 0x0110 + 0x20 L, and a release field in ``ID``, which reads 0x5046_0112. Its first layout, described here, was the 800 MHz hand-off part until the low-power layout of the next section took its place. It is a functional ECO on the signed-off 1.0 layout, so the outline, the pins and their order, and the place of every 1.0 cell are unchanged. The 469 cells it adds are the patch's 56 flops, 330 cone gates and 29 read-term OR gates, 50 scan buffers at both ends of the 25 chain links over 40 um, and 4 hold buffers (run 13).

Release 1.1 is commit ``fda3087``, the checkout of run 14. Run 13, ``make outliers_signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``21606c9``, ended ``SIGNOFF PASS`` with 29 checks passing. The project's scan flush and four-state run then failed, because the checks script handed them the ECO layout's path as a relative path. The script now resolves the path (commit ``fda3087``), and every project check passes on run 13's build. Run 14, one ``make outliers_signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``fda3087`` with the locked files beside it, ended ``SIGNOFF PASS`` under the release bars (30 checks, the lock and run 13's recorded figures compared), and every project check passed. Every figure of run 14 equals run 13's.

``make outliers_signoff`` rebuilds the layout from a clean checkout into ``build/outliers/``: ``build/outliers/pershore_fpc.gds``, the routed database ``15_repair.odb`` with its DEF, the pictures and the hand-off report ``build/outliers/reports/handoff_report.txt``, whose release copy is ``runs/13_handoff_report.txt``. ``make outliers_views`` writes its views into ``build/outliers/views/``. The RTL and bench of 1.1 are the frozen 1.0 sources with ``eco/outliers_rtl.patch`` and ``eco/outliers_bench.patch`` applied, which make does in ``build/outliers/src/``.

.. code-block:: text

   build/outliers/15_repair.def  fed723b2f36173778e0032696e5fa78ed90f4db77e3d77fd8e6213a5fffcb22e

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Figure
     - Release 1.0 (run 11)
     - Release 1.1 (run 13)
   * - Setup at SS, ``clk``
     - +262 ps, all 36 setup and hold items pass
     - +88.0 ps, at the new outlier counter, all 36 items pass
   * - Register clock ``reg_clk``
     - crossings bounded to 1.25 ns
     - crossings bounded to 1.25 ns
   * - Hold at FF
     - +6.2 ps (a scan path)
     - +6.2 ps (a 1.0 scan path)
   * - Scan shift
     - setup +598 ps at SS, hold +6.2 ps at FF
     - setup +499 ps at SS, hold +6.2 ps at FF
   * - Port budgets
     - held by ``sdc`` and ``slack``
     - held, output setup +381 ps at SS, output hold +42 ps at FF
   * - Insertion delay at SS
     - 317.2 ps at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``
     - 318.7 ps at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``, the same pin
   * - Skew at the port registers
     - 5.4 ps
     - 5.4 ps
   * - Clock slew at TT
     - 32.3 ps
     - 32.3 ps
   * - SLVT share
     - 1.66%
     - 1.67%
   * - Outline
     - core 205.04 x 128.25 um (1.599), 53.3%, die 27,755 um2 against the goal of 27,755 um2
     - core 205.04 x 128.25 um (1.599), 53.3%, die 27,755 um2 against the goal of 27,755 um2
   * - Pins
     - as required
     - unchanged by the ECO (``frozen``)
   * - Layers
     - signals routed on M2 to M7, power on M8 and M9, at least four cuts on every level of every power stack
     - signals routed on M2 to M7, power on M8 and M9, at least four cuts on every level of every power stack
   * - Static IR drop
     - VDD 1.49% (9.39 mV), VSS 1.54% (9.71 mV)
     - VDD 1.49% (9.37 mV), VSS 1.54% (9.70 mV)
   * - DRC
     - no marker in a judged rule (59 of 294 windows sampled)
     - no marker in a judged rule (59 of 294 windows sampled)
   * - DRC, whole die
     - not checked
     - 294 of 294 windows checked by 22 draws, 0 markers in judged rules (run 25)
   * - LVS, routing, antennas
     - clean (ASAP7 has no antenna rules and no LVS deck)
     - clean (ASAP7 has no antenna rules and no LVS deck)
   * - ECO: base cells moved or removed
     - not an ECO
     - 0 moved, 0 removed, 0 resized
   * - ECO: cells added
     - not an ECO
     - 469 (56 flops, 330 gates, 29 OR gates, 50 scan and 4 hold buffers), 1,451 nets rerouted
   * - Spare cells
     - none
     - none
   * - Throughput
     - 1998
     - 1998 (1.6 Gvalues/s)
   * - Chunk-end stall
     - 39
     - 39
   * - Bit-exact against the model
     - seven runs of the 1.0 bench pass on the RTL and, in ``gatesim``, on the synthesized and final netlists
     - seven runs of the 1.1 bench pass on the RTL and, in ``gatesim``, on 1.1's synthesized and final netlists
   * - Recursion slack at SS
     - lane 0 +313.2 ps, lane 1 +301.8 ps
     - lane 0 +303.6 ps, lane 1 +299.6 ps
   * - Size
     - 77,280 synthesized, 91,067 placed
     - 77,624 synthesized, 91,536 placed
   * - Coverage
     - 100% and 99.8%
     - 100% and 99.8%
   * - Mutants
     - 29 of 30, 16 of 20, survivors argued equivalent (run 09)
     - 29 of 30, 16 of 20, survivors argued equivalent (runs 09 and 13)
   * - Power
     - 40.75 mW in the workload run at SS, SRAMs as estimates
     - 40.75 mW in 1.1's workload run. The new cells draw 0.05 mW, which 1.1's longer run hides in the average (about 40.82 mW over 1.0's run).

.. figure:: outliers_layout.png
   :alt: Release 1.1 routed layout

   Release 1.1's routed layout of run 13, which run 14 rebuilt bit for bit, drawn by ``make build/outliers/layout.png`` (``flow/picture.tcl`` on the routed DEF), which ``make outliers_signoff`` draws as well.

.. figure:: outliers_cells.png
   :alt: Cells added by release 1.1

   The 469 cells that release 1.1 adds, drawn over run 13's layout by ``scripts/outliers_picture.py``, a target of ``flow/outliers.mk``.

Release 1.1's views read back +87.8 ps of setup at SS and +6.2 ps of hold at FF, against +88.0 ps and +6.2 ps at sign-off (run 14).

Weak or unchecked in release 1.1:

- It has the five faults listed under Faults of the earlier layouts, which releases 1.1.1 and 1.2.1 mend.
- The worst setup path is the outlier counter's ripple carry, +88.0 ps against 1.0's +262 ps.
- Hold at FF is +6.2 ps, on a 1.0 scan path, and flat timing at the top may read a few ps less.
- 25 of the 56 new flops join a chain over a link of more than 40 um, up to 143 um, because the chains are vertical strips. Each such link is buffered at both ends.
- The power figure is lower than 1.0's although the new cells draw 48.6 uW, because the 1.1 bench's workload run is 0.335% longer. The corrected comparison, about 40.82 mW over 1.0's run, is an estimate and was not measured by a power run over aligned windows (run 13).
- No drawn mutant falls in the new logic. Of the twelve made by hand there, three survive as equivalent by construction, and the hand-made mutants were not committed (run 13).

Run 13's sign-off DRC checked 59 of the die's 294 windows, as in 1.0, with no marker in a judged rule. The draw is the sign-off's own and was not aimed at the windows that hold the new cells. Run 14's release run sampled 59 of the 294 windows as well.

The whole-die DRC of release 1.1 is run 25. ``make outliers_drc_draws`` draws the sign-off's DRC on the routed DEF above with the 22 seeds of ``OUTLIERS_DRC_SEEDS`` in ``flow/outliers.mk``, each in its own folder, and ``make outliers_drc_die`` reads every draw and writes the whole-die window table, committed as ``runs/25_outliers_drc_windows.tsv``. The 22 draws checked all 294 windows, with 0 markers in judged rules and 293,860 markers in the 15 rules that stock blocks break too, and ``make outliers_drc_die`` ended ``PASS drc whole die: 294 of 294 windows checked by 22 draws, 0 with judged markers``. No fix was needed, so release 1.1's layout is unchanged. Windows over the SRAMs hold few signal wires and come up in about one draw of a hundred, and the seeds that took them were chosen as run 25 describes.

Release 1.1, low-power layout
-----------------------------

The low-power layout is release 1.1 laid out again for power. It has release 1.1's function, registers, ``ID`` (0x5046_0112), bench, outline, ports, pins, pin order, macro places and M8/M9 grid, and draws 33.77 mW in the workload run at SS against release 1.1's 40.75 mW, 17% less (run 28). It was the 800 MHz hand-off part from commit ``aca8ecf`` until the second low-power layout of the next section took its place, and it stays buildable and described here, as release 1.1's own layout does above.

Three things differ from release 1.1. Each lane FIFO entry, predictor row word and packer word entry has a clock gate of its own (``eco/lp_rtl.patch``, 104 gates over 7,184 flops), hung from the free clock with the lane enable in its own and with every register keeping its load enable under its gate. Synthesis takes RVT first, LVT next and SLVT last, so 97% of the placed logic cells are RVT. A recovery stage after routing swaps further data cells to RVT in place, keeping 25 ps of setup at SS at each (60 ps on SRAM paths) and leaving the clock network alone. Placement, clock tree and routing are new.

Run 27 measured release 1.1's split and judged the levers at placement, run 28 is the sign-off with ``--record``, run 29 the release run from a clean checkout, and run 30 the whole-die DRC.

The low-power layout is commit ``aca8ecf``, the checkout of run 29. Run 28, ``make lp_signoff SIGNOFF_FLAGS=--record`` on the development build of commit ``aff252f``, ended ``SIGNOFF PASS`` with 29 checks passing, and every project check passed. Run 29, one ``make lp_signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``aca8ecf`` with the locked files beside it, ended ``SIGNOFF PASS`` under the release bars (30 checks, the lock and run 28's recorded figures compared), every project check passed, and its routed DEF has run 28's SHA-256. The same checkout then rebuilt the five earlier routed DEFs with their recorded SHA-256 values.

``make lp_signoff`` rebuilds the layout from a clean checkout into ``build/lp/``: the patched sources in ``build/lp/src/``, ``build/lp/pershore_fpc.gds``, the routed database ``10_eco.odb`` with its DEF, the picture and the hand-off report ``build/lp/reports/handoff_report.txt``, whose release copy is ``runs/28_handoff_report.txt``. ``make lp_views`` writes its views into ``build/lp/views/``.

.. code-block:: text

   build/lp/10_eco.def  92729a581aa4e045aba35c1b3e1fc128566a246825eba4671a541eaaf6d0a5ed

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Figure
     - Release 1.1 (run 13)
     - Low-power layout (run 28)
   * - Power in the workload run at SS
     - 40.75 mW: SRAM estimates 14.00, SRAM models 11.47, sequential 8.70, clock network 3.86, combinational 2.71; leakage 1.95 (run 27)
     - 33.77 mW against the goal of 36.7 mW: SRAM estimates 14.00, SRAM models 11.47, sequential 3.74, clock network 2.82, combinational 1.74; leakage 1.09
   * - Idle power (own run, both lanes idle, clocks running)
     - 17.66 mW, of which 14.00 mW SRAM estimates (run 27)
     - 16.96 mW, of which 14.00 mW SRAM estimates; the new gates' clock pins on the trunk draw 0.62 mW more than release 1.1's clock network
   * - Setup at SS, ``clk``
     - +88.0 ps, at the new outlier counter
     - +38.4 ps, in lane 0's converter
   * - Hold at FF, both modes
     - +6.2 ps
     - +6.2 ps
   * - Scan shift
     - setup +499 ps at SS, hold +6.2 ps at FF
     - setup +583 ps at SS, hold +6.2 ps at FF
   * - Port budgets
     - output setup +381 ps at SS, output hold +42 ps at FF
     - output setup +344 ps at SS, output hold +51 ps at FF
   * - Insertion delay at SS
     - 318.7 ps at lane 1's histogram SRAM ``rclk``
     - 303.8 ps at the same pin
   * - Skew at the port registers, clock slew at TT
     - 5.4 ps, 32.3 ps
     - 6.7 ps, 29.4 ps
   * - Threshold voltage of placed logic cells
     - LVT 98.33%, SLVT 1.67%
     - RVT 97.06%, LVT 1.16%, SLVT 1.78%
   * - Clock gates
     - 9 (one a lane, one a code-table bank, the builder's three)
     - 113, of which 104 are new and hold 7,184 flops
   * - Outline
     - core 205.04 x 128.25 um (1.599), 53.3%, die 27,755 um2
     - the same outline, 53.4% at the start of placement
   * - Pins
     - unchanged by the ECO (``frozen``)
     - ports, pins, pin order and outline of the 1.0 routed DEF (``frozen``)
   * - Static IR drop
     - VDD 1.49% (9.37 mV), VSS 1.54% (9.70 mV)
     - VDD 1.49% (9.36 mV), VSS 1.54% (9.70 mV)
   * - DRC, whole die
     - 294 of 294 windows, 22 draws, 0 judged (run 25)
     - 294 of 294 windows, 14 draws, 0 judged, 284,461 stock markers (run 30)
   * - Throughput, chunk-end stall
     - 1998, 39
     - 1998, 39
   * - Bit-exact against the model
     - seven runs of the 1.1 bench on the RTL and both netlists
     - the same seven runs on the low-power RTL and both netlists
   * - Equivalence with release 1.1's RTL
     - not applicable
     - the FIFO, predictor and packer in their wrappers and the whole lane, ``test_mode`` free and held at 0 (``make lp_rtl_equivalence``)
   * - Recursion slack at SS
     - lane 0 +303.6 ps, lane 1 +299.6 ps
     - lane 0 +153.9 ps, lane 1 +87.9 ps
   * - Size
     - 77,624 synthesized, 91,536 placed
     - 76,722 synthesized, 86,108 placed
   * - Coverage, drawn mutants
     - 100% and 99.8%; 29 of 30, 16 of 20
     - 100% and 99.1%; 29 of 30, 17 of 20
   * - Gate mutants
     - not applicable
     - 16 of 16 killed by the bench or the gate check

.. figure:: lp_layout.png
   :alt: Low-power layout of release 1.1

   The low-power layout of run 28, drawn by ``make lp_gds`` (``flow/picture.tcl`` on the routed DEF). The SRAMs, pins and grid are release 1.1's; the placement is new.

The views read back +38.2 ps of setup at SS and +6.2 ps of hold at FF, against +38.4 ps and +6.2 ps at sign-off. Run 28's views check failed one of its 15 items, reading the SS model's clock-to-output arc of ``m_axis_tvalid`` 2.80 ps below the block's (511.12 against 513.92 ps). Run 31 found the cause in the check, which looked the arc up at the port load without the pin's own capacitance (1.66 fF on that port, whose buffer stands 11.5 um from its pin). With the check corrected, every model item passes and all 148 ``clk`` outputs agree within 0.35 ps, so the model was right as handed off.

Weak or unchecked in the low-power layout:

- It has the five faults listed under Faults of the earlier layouts, which releases 1.1.1 and 1.2.1 mend.
- Setup at SS is +38.4 ps where release 1.1 had +88.0 ps, and the recursion slack of lane 1 is +87.9 ps where it was +299.6 ps, because RVT cells are slower.
- The top was not proved equal to release 1.1's directly. The proof covers the changed blocks and the whole lane, and the top follows by substitution (``formal/README.md``).
- The new gates' own behaviour is checked in simulation by the gate check, not by a formal property, and only with ``test_mode`` at 0.
- The clock network's leakage rose from 0.21 to 0.35 mW, because the new gates are SLVT and mostly sized to ``ICGx8DC``.
- Idle, with the lanes between jobs, the saving is only 0.70 mW, because the new gates hang from the trunk and their clock pins keep switching (run 28).
- Downsizing after routing, SRAM clock gating and the data toggles were left out, since the goal was met without them (run 27).

Runs 28 and 29 each sampled 59 of the die's 294 windows with no marker in a judged rule. The whole-die DRC of the low-power layout is run 30. ``make lp_drc_draws`` draws the sign-off's DRC on the routed DEF above with the 14 seeds of ``LP_DRC_SEEDS`` in ``flow/lp.mk``, each in its own folder, and ``make lp_drc_die`` reads every draw and writes the whole-die window table, committed as ``runs/30_lp_drc_windows.tsv``. The 14 draws checked all 294 windows, 70 of them by one draw only, with 0 markers in judged rules and 284,461 markers in the 16 rules that stock blocks break too, and ``make lp_drc_die`` ended ``PASS drc whole die: 294 of 294 windows checked by 14 draws, 0 with judged markers``. ``GATE.S.1``, a stock rule that release 1.1's die did not show, has 11 markers where an RVT flop of the builder abuts an RVT filler (window 10,2). The seeds were chosen from the sign-off's window ranking reckoned outside the project, as run 30 describes.

Release 1.1, second low-power layout
------------------------------------

The second low-power layout is the first one with its fine clock gates moved behind the lane gates, gates on the stream units' data registers and fixed output paths, laid out again. It has release 1.1's function, registers, ``ID`` (0x5046_0112), bench, outline, ports, pins, pin order, macro places and M8/M9 grid. It draws 33.33 mW in the workload run at SS, against 33.77 mW for the first low-power layout and 40.75 mW for release 1.1, and 1.82 mW idle apart from the SRAM estimates, against 2.96 and 3.66 mW (run 33). It is the 800 MHz hand-off part from commit ``624b0fc`` on.

Three things differ from the first low-power layout (``eco/lp2_rtl.patch`` after ``eco/lp_rtl.patch``, ``flow/lp2.mk``, ``flow/lp2_settings.tcl``):

- Each fine gate of the FIFO entries, row words and packer entries hangs from its lane's gated clock, and the lane enable left its enable, so an idle lane's whole branch stops at the lane gate.
- The stream units' head, skid, output and spare data registers each have a gate on the free clock that opens only when the register takes a value that is read later. The output data gate also opens for the core reset, so the data pins read zero whenever ``m_axis_tvalid`` is low.
- Every output is driven from its flop's QN through one ``INVx2`` LVT and one ``BUFx3`` SLVT, both kept out of repair and recovery. This adds an inversion to the scan outputs.

Run 31 found why the first layout's views check failed, run 32 judged the levers before routing, run 33 is the sign-off with ``--record``, run 34 the release run from a clean checkout, and run 35 the whole-die DRC.

Run 33, ``make lp2_signoff SIGNOFF_FLAGS=--record`` on the development build of commit ``c643e36``, ended ``SIGNOFF PASS`` with 29 checks passing, and every project check and the idle power check passed. Run 34, one ``make lp2_signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``624b0fc`` with the locked files beside it, ended ``SIGNOFF PASS`` under the release bars (30 checks, the lock and run 33's recorded figures compared), every project check and the idle check passed, and its routed DEF has run 33's SHA-256.

``make lp2_signoff`` rebuilds the layout from a clean checkout into ``build/lp2/``: the patched sources in ``build/lp2/src/``, ``build/lp2/pershore_fpc.gds``, the routed database ``10_eco.odb`` with its DEF, the picture and the hand-off report, whose copy is ``runs/33_handoff_report.txt``. ``make lp2_views`` writes its views into ``build/lp2/views/``.

.. code-block:: text

   build/lp2/10_eco.def  62042ba161443acd3ff4d23386349cf32c216ae74ea74aff1ab1cc491e37a34a

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Figure
     - First low-power layout (run 28)
     - Second low-power layout (run 33)
   * - Power in the workload run at SS
     - 33.77 mW: SRAM estimates 14.00, SRAM models 11.47, sequential 3.74, clock network 2.82, combinational 1.74
     - 33.33 mW against the goal of 34.0 mW: SRAM estimates 14.00, SRAM models 11.47, sequential 3.41, clock network 2.63, combinational 1.83
   * - Idle power apart from the SRAM estimates (own run)
     - 2.955 mW: SRAM models 0.518, sequential 0.815, clock network 1.426, combinational 0.196
     - 1.823 mW against the limit of 2.2 mW: SRAM models 0.518, sequential 0.412, clock network 0.668, combinational 0.224
   * - Setup at SS, ``clk``
     - +38.4 ps, in lane 0's converter
     - +54.2 ps, in lane 0's predictor
   * - Hold at FF, both modes
     - +6.2 ps
     - +9.2 ps, at ``reg_wdata[4]``
   * - Scan shift
     - setup +583 ps at SS, hold +6.2 ps at FF
     - setup +535 ps at SS, hold +9.2 ps at FF
   * - Port budgets
     - output setup +344 ps at SS, output hold +51 ps at FF
     - output setup +466 ps at SS, output hold +47 ps at FF
   * - Insertion delay at SS
     - 172.1 to 303.8 ps, latest at lane 1's histogram SRAM ``rclk``
     - 196.4 to 335.6 ps at the same pin; flops behind two gates 197.5 to 256.0 ps
   * - Skew at the port registers, clock slew at TT
     - 6.7 ps, 29.4 ps
     - 14.8 ps, 34.4 ps
   * - Threshold voltage of placed logic cells
     - RVT 97.06%, LVT 1.16%, SLVT 1.78%
     - RVT 96.65%, LVT 1.33%, SLVT 2.01%
   * - Clock gates
     - 113
     - 117, the 104 fine gates behind their lane gates and four on the stream data registers
   * - Outline, pins
     - release 1.0's outline, 53.4%, ``frozen``
     - the same, 53.4%, ``frozen``
   * - Static IR drop
     - VDD 1.49%, VSS 1.54%
     - VDD 1.49% (9.36 mV), VSS 1.54% (9.69 mV)
   * - Throughput, chunk-end stall
     - 1998, 39
     - 1998, 39
   * - Bit-exact against the model
     - seven runs of the 1.1 bench on the RTL and both netlists
     - the same seven runs with a core reset under back-pressure added, on the RTL and both netlists from four start states
   * - Equivalence with release 1.1's RTL
     - the changed blocks and the whole lane
     - every level, 18 proofs decided, the top with black boxes (``make lp2_rtl_equivalence``)
   * - Recursion slack at SS
     - lane 0 +153.9 ps, lane 1 +87.9 ps
     - lane 0 +90.9 ps, lane 1 +96.4 ps
   * - Size
     - 76,722 synthesized, 86,108 placed
     - 77,187 synthesized, 88,213 placed
   * - Coverage, drawn mutants
     - 100% and 99.1%; 29 of 30, 17 of 20
     - 100% and 98.2%; 29 of 30, 17 of 20
   * - Gate mutants
     - 16 of 16
     - 47 of 47 killed by the bench, the gate check or the clock structure check; 2 proved equivalent (``make lp2_equivalent_mutants``)
   * - DRC, whole die
     - 294 of 294 windows, 14 draws, 0 judged (run 30)
     - 294 of 294 windows, 15 draws, 0 judged, 285,255 stock markers (run 35)
   * - Views check
     - 15 of 15 with the corrected check (run 31)
     - 15 of 15, 148 ``clk`` outputs within 0.15 ps

.. figure:: lp2_layout.png
   :alt: Second low-power layout of release 1.1

   The second low-power layout of run 33, drawn by ``make lp2_gds`` (``flow/picture.tcl`` on the routed DEF). The SRAMs, pins and grid are release 1.1's; the placement is new.

The views read back +53.1 ps of setup at SS and +9.3 ps of hold at FF, against +54.2 ps and +9.2 ps at sign-off, and the views check passes all 15 items (run 33).

Weak or unchecked in the second low-power layout:

- It has the five faults listed under Faults of the earlier layouts, which releases 1.1.1 and 1.2.1 mend.
- The recursion slack is +90.9 and +96.4 ps, where release 1.1 had about +300 ps, because the recovery stage swaps the loop's cells to RVT down to its margin (run 33).
- The insertion delay is 335.6 ps against the limit of 350 ps, 32 ps later than the first low-power layout's, since the lane branches are one gate deeper.
- On the workload the lane gates behind the lane gate cost about 0.3 mW of clock power, which the port gates more than make up (run 32).
- The equivalence of the whole top rests on its proofs and a written composition, and holds for runs that start with a core reset (``formal/README.md``).
- The scan outputs' polarity differs from the first low-power layout's, so test patterns must be generated for this layout.
- Idle figures come from the project's own power run, not from the sign-off, which judges the workload only.

Runs 33 and 34 each sampled 59 of the die's 294 windows with no marker in a judged rule. The whole-die DRC of the second low-power layout is run 35. ``make lp2_drc_draws`` draws the sign-off's DRC on the routed DEF above with the 15 seeds of ``LP2_DRC_SEEDS`` in ``flow/lp2.mk``, each in its own folder, and ``make lp2_drc_die`` reads every draw and writes the whole-die window table, committed as ``runs/35_lp2_drc_windows.tsv``. The 15 draws checked all 294 windows, 50 of them by one draw only, with 0 markers in judged rules and 285,255 markers in the 16 rules that stock blocks break too, and ``make lp2_drc_die`` ended ``PASS drc whole die: 294 of 294 windows checked by 15 draws, 0 with judged markers``. The seeds were chosen from the sign-off's window ranking reckoned outside the project, as run 35 describes.

The checkout of run 34 rebuilt the six earlier routed DEFs with their recorded SHA-256 values (``runs/34_lp2_release.rst``).

The 1 GHz grade
---------------

The 1 GHz grade is release 1.1 implemented again from synthesis with the core clock at 1.0 ns, in the same outline and with the same pins, for the chip's faster part. It has the same function, registers and ``ID`` (0x5046_0112) as release 1.1.

The grade's first layout is commit ``d88db65``, the checkout of run 18. Run 17, ``make grade_1g_signoff SIGNOFF_FLAGS=--record`` on the development build of commit ``e38e49b``, ended ``SIGNOFF PASS`` for ``signoff/pershore_fpc_1g.toml`` with 29 checks passing, ``frozen`` (ports, pins, pin order and outline against release 1.0's routed DEF) and the three goals among them. The project's own checks (``scripts/project_checks.sh``) failed there once, because the four-state run was handed the grade's design file and could not find the RTL. With release 1.1's design file handed over instead, all six pass on run 17's layout. Run 18, one ``make grade_1g_signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``d88db65`` with the locked files beside it, ended ``SIGNOFF PASS`` under the release bars (30 checks, the lock and run 17's recorded figures compared), and every project check passed in it. Run 18 rebuilt run 17's layout bit for bit. The same checkout rebuilt release 1.0's and release 1.1's routed DEFs with the SHA-256 values recorded before the grade's work began. The power grid at the grade's 50.41 mW is recorded in run 16, and no other closure step was needed after the first layout (run 15).

``make grade_1g_signoff`` rebuilds the layout from a clean checkout into ``build/1g/``: ``build/1g/pershore_fpc.gds``, the routed database ``10_eco.odb`` with its DEF, and the hand-off report ``build/1g/reports/handoff_report.txt``, whose release copy is ``runs/17_handoff_report.txt``. ``make grade_1g_views`` writes its views into ``build/1g/views/``. Its RTL and bench are release 1.1's, which make patches in ``build/outliers/src/``. Up to commit ``5a90cc7``, the commits after ``d88db65`` change only documents and run records.

.. code-block:: text

   build/1g/10_eco.def  20c877480ff30f2a8949842a2e76376313de71b1d19ddc13ac2c1e2b1a38dcf6

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Release 1.1 (run 13)
     - 1 GHz grade (run 17)
   * - Setup at SS, ``clk``
     - +88.0 ps, at the new outlier counter, all 36 items pass
     - +94.7 ps, through a histogram SRAM (an estimate), all 36 setup and hold items pass in ``func`` and ``shift`` at SS, TT and FF
   * - Register clock ``reg_clk``
     - crossings bounded to 1.25 ns
     - crossings bounded to 1.0 ns
   * - Hold at FF
     - +6.2 ps (a 1.0 scan path)
     - +7.4 ps (a lane 1 code table path)
   * - Scan shift
     - setup +499 ps at SS, hold +6.2 ps at FF
     - setup +437 ps at SS, hold +7.4 ps at FF
   * - Port budgets
     - held, output setup +381 ps at SS, output hold +42 ps at FF
     - held by ``sdc`` and ``slack``, output setup +283 ps at SS, output hold +40 ps at FF
   * - Insertion delay at SS
     - 318.7 ps at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``, the same pin
     - 313.5 ps at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``
   * - Skew at the port registers
     - 5.4 ps
     - 7.1 ps
   * - Clock slew at TT
     - 32.3 ps
     - 31.2 ps
   * - SLVT share
     - 1.67%
     - 1.69% of placed logic cells
   * - Outline
     - core 205.04 x 128.25 um (1.599), 53.3%, die 27,755 um2 against the goal of 27,755 um2
     - the 1.0 outline, 53.4% at the start of placement
   * - Pins
     - unchanged by the ECO (``frozen``)
     - ports, pins, pin order and outline equal to the 1.0 routed DEF (``frozen``)
   * - Layers
     - signals routed on M2 to M7, power on M8 and M9, at least four cuts on every level of every power stack
     - signals routed on M2 to M7, power on M8 and M9, at least four cuts on every level of every power stack
   * - Static IR drop
     - VDD 1.49% (9.37 mV), VSS 1.54% (9.70 mV)
     - VDD 1.57% (9.88 mV), VSS 1.56% (9.85 mV), at histogram SRAMs
   * - DRC
     - no marker in a judged rule (59 of 294 windows sampled)
     - no marker in a judged rule (59 of 294 windows sampled)
   * - DRC, whole die
     - 294 of 294 windows checked by 22 draws, 0 markers in judged rules (run 25)
     - not checked
   * - LVS, routing, antennas
     - clean (ASAP7 has no antenna rules and no LVS deck)
     - clean (ASAP7 has no antenna rules and no LVS deck)
   * - ECO: base cells moved or removed
     - 0 moved, 0 removed, 0 resized
     - not an ECO
   * - ECO: cells added
     - 469 (56 flops, 330 gates, 29 OR gates, 50 scan and 4 hold buffers), 1,451 nets rerouted
     - not an ECO
   * - Spare cells
     - none
     - none
   * - Throughput
     - 1998 (1.6 Gvalues/s)
     - 1998 (2.0 Gvalues/s)
   * - Chunk-end stall
     - 39
     - 39
   * - Bit-exact against the model
     - seven runs of the 1.1 bench pass on the RTL and, in ``gatesim``, on 1.1's synthesized and final netlists
     - seven runs of the 1.1 bench pass on the RTL and, in ``gatesim``, on the grade's synthesized and final netlists
   * - Recursion slack at SS
     - lane 0 +303.6 ps, lane 1 +299.6 ps
     - lane 0 +121.8 ps, lane 1 +145.2 ps
   * - Size
     - 77,624 synthesized, 91,536 placed
     - 77,294 synthesized, 89,850 placed
   * - Coverage
     - 100% and 99.8%
     - 100% and 99.8%
   * - Mutants
     - 29 of 30, 16 of 20, survivors argued equivalent (runs 09 and 13)
     - 29 of 30, 16 of 20, survivors argued equivalent (runs 09 and 13)
   * - Power
     - 40.75 mW in 1.1's workload run. The new cells draw 0.05 mW, which 1.1's longer run hides in the average (about 40.82 mW over 1.0's run).
     - 50.41 mW in the workload run at SS, SRAMs as estimates (6.25 mW and 2.5 mW each)

.. figure:: grade_1g_layout.png
   :alt: 1 GHz grade routed layout

   The 1 GHz grade's signed-off layout of run 17, drawn by ``make grade_1g_gds`` with ``flow/picture.tcl``. It has the same floorplan, pins and M9 straps as release 1.0, with its cells placed anew.

The grade's views read back +94.7 ps of setup at SS and +7.4 ps of hold at FF, as at sign-off (run 18).

Weak or unchecked in the grade's first layout:

- It has the five faults listed under Faults of the earlier layouts, which releases 1.1.1 and 1.2.1 mend.
- The worst setup path (+94.7 ps) runs through a histogram SRAM, whose timing view is typical only.
- Synthesized at 1.0 ns, the outlier counter is a faster structure than release 1.1's (+142 ps at its first placement, run 15).
- Hold at FF is +7.4 ps, and flat timing at the top may read a few ps less.
- The grade is signed off at 1 GHz only and has not been timed at 800 MHz.

Run 17's sign-off DRC sampled 59 of the die's 294 windows, and run 18 drew the same windows. Three more draws (``--only drc --seed 1``, ``2`` and ``3``, each with its own ``--out``) passed on run 18's layout. Over those five draws only one window took in one of the four M8 strap extensions that run 16 added at the histogram SRAMs (lane 0's M8 shape at x = 99.35 um), and no draw took in their V8 arrays (runs 16 and 18). The other windows were not checked. The grade's first layout stays as sampled, and releases 1.1 and 1.2 supersede it for the chip.

Revision B
----------

Revision B is the 1 GHz grade laid out again with 96 groups of spare cells through the core, so that the next release can be a change in the metal and via layers alone. The groups stand on a grid of 12 by 8, and the four whose grid points fall on the SRAMs or the hold room fold into three rows in the channels between each lane's SRAMs.

Revision B is commit ``8c35f6a``, the checkout of run 21. Its figures come from run 20, its whole sign-off (``make grade_1g_spares_signoff SIGNOFF_FLAGS=--record`` on the development build of commit ``39fb83e``). Run 20 ended ``SIGNOFF PASS`` for ``signoff/pershore_fpc_1g_spares.toml`` with 29 checks passing, ``frozen`` (ports, pins, pin order and outline against release 1.0's routed DEF) and the three goals among them, and all seven project checks passed on its layout, the spare check among them. Run 21, one ``make grade_1g_spares_signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``8c35f6a`` with the locked files beside it, ended ``SIGNOFF PASS`` under the release bars (30 checks, the lock and run 20's recorded figures compared) with every project check passing. The same checkout rebuilt the routed DEFs of releases 1.0 and 1.1 and of the grade's first layout with the SHA-256 values of runs 11 to 18, and revision B's bit for bit. The spare stage needed one change after its first try, recorded with the first placement (run 19).

``make grade_1g_spares_signoff`` rebuilds the layout from a clean checkout into ``build/1g_spares/``: ``build/1g_spares/pershore_fpc.gds``, the routed database ``10_eco.odb`` with its DEF, the picture ``spares_layout.png`` and the hand-off report ``build/1g_spares/reports/handoff_report.txt``, whose release copy is ``runs/20_handoff_report.txt``. It reuses the grade's synthesized netlist and global placement in ``build/1g/``. ``make grade_1g_spares_views`` writes its views into ``build/1g_spares/views/``, with ``pershore_fpc_spares.tsv``, the table of spare cells (instance, master, group, grid column and row, place and orientation) for a metal-only fix. Up to commit ``4b85ec4``, the commits after ``8c35f6a`` change documents and run records and add the hand-run target ``grade_1g_spares_check_broken``, none of which enters a layout.

.. code-block:: text

   build/1g_spares/10_eco.def  59c37fccf11907c2df169598a9f05a65dc12794fa1b5419d63d24ee4c2732df9

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - 1 GHz grade (run 17)
     - Revision B (run 20)
   * - Setup at SS, ``clk``
     - +94.7 ps, through a histogram SRAM (an estimate), all 36 setup and hold items pass in ``func`` and ``shift`` at SS, TT and FF
     - +111.3 ps (lane 1 predictor), all 36 setup and hold items pass in ``func`` and ``shift`` at SS, TT and FF
   * - Register clock ``reg_clk``
     - crossings bounded to 1.0 ns
     - crossings bounded to 1.0 ns
   * - Hold at FF
     - +7.4 ps (a lane 1 code table path)
     - +7.4 ps (a spare flop's scan link)
   * - Scan shift
     - setup +437 ps at SS, hold +7.4 ps at FF
     - setup +437 ps at SS, hold +7.4 ps at FF
   * - Port budgets
     - held by ``sdc`` and ``slack``, output setup +283 ps at SS, output hold +40 ps at FF
     - held by ``sdc`` and ``slack``, output setup +284 ps at SS, output hold +36 ps at FF
   * - Insertion delay at SS
     - 313.5 ps at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``
     - 327.3 ps at ``gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk``, spare flops among the 20,593 sinks
   * - Skew at the port registers
     - 7.1 ps
     - 3.6 ps
   * - Clock slew at TT
     - 31.2 ps
     - 30.9 ps
   * - SLVT share
     - 1.69% of placed logic cells
     - 1.71%
   * - Outline
     - the 1.0 outline, 53.4% at the start of placement
     - the 1.0 outline, 53.4% at the start of placement, 54.4% with the spares
   * - Pins
     - ports, pins, pin order and outline equal to the 1.0 routed DEF (``frozen``)
     - ports, pins, pin order and outline equal to the 1.0 routed DEF (``frozen``)
   * - Layers
     - signals routed on M2 to M7, power on M8 and M9, at least four cuts on every level of every power stack
     - signals routed on M2 to M7, power on M8 and M9, the grade's grid
   * - Static IR drop
     - VDD 1.57% (9.88 mV), VSS 1.56% (9.85 mV), at histogram SRAMs
     - VDD 1.57% (9.88 mV), VSS 1.56% (9.85 mV), at histogram SRAMs
   * - DRC
     - no marker in a judged rule (59 of 294 windows sampled)
     - no marker in a judged rule (59 of 294 windows sampled)
   * - LVS, routing, antennas
     - clean (ASAP7 has no antenna rules and no LVS deck)
     - clean (ASAP7 has no antenna rules and no LVS deck)
   * - ECO: base cells moved or removed
     - not an ECO
     - not an ECO
   * - ECO: cells added
     - not an ECO
     - not an ECO
   * - Spare cells
     - none
     - 96 groups, 2,112 cells, 254.7 um2, worst reach 16.6 um, ties, open outputs, clocks, chains and places checked on the routed layout
   * - Throughput
     - 1998 (2.0 Gvalues/s)
     - 1998 (2.0 Gvalues/s)
   * - Chunk-end stall
     - 39
     - 39
   * - Bit-exact against the model
     - seven runs of the 1.1 bench pass on the RTL and, in ``gatesim``, on the grade's synthesized and final netlists
     - seven runs of the 1.1 bench pass on the RTL and, in ``gatesim``, on the grade's synthesized netlist and revision B's final netlist
   * - Recursion slack at SS
     - lane 0 +121.8 ps, lane 1 +145.2 ps
     - lane 0 +124.2 ps, lane 1 +145.6 ps
   * - Size
     - 77,294 synthesized, 89,850 placed
     - 77,294 synthesized, 92,423 placed (2,112 spares)
   * - Coverage
     - 100% and 99.8%
     - 100% and 99.8%
   * - Mutants
     - 29 of 30, 16 of 20, survivors argued equivalent (runs 09 and 13)
     - 29 of 30, 16 of 20
   * - Power
     - 50.41 mW in the workload run at SS, SRAMs as estimates (6.25 mW and 2.5 mW each)
     - 50.94 mW in the workload run at SS, SRAMs as estimates. The spares cost 0.53 mW, mostly in the clock tree.

.. figure:: grade_1g_spares_layout.png
   :alt: Revision B routed layout

   Revision B's signed-off layout of run 20, drawn by ``make grade_1g_spares_gds`` with ``flow/spares_picture.tcl``, with its 96 spare groups framed and named.

Revision B's views read back +111.1 ps of setup at SS and +7.3 ps of hold at FF, against +111.3 ps and +7.4 ps at sign-off (run 21).

Weak or unchecked in revision B:

- It has the five faults listed under Faults of the earlier layouts, which releases 1.1.1 and 1.2.1 mend.
- The plan put two of the four kept-out groups in the channels between a lane's SRAMs. The spare stage puts all four there, folded into three rows, because a one-row group does not fit a channel and the groups moved along the rows left 22 cells beyond the 20 um reach (run 19).
- The spares cost 0.53 mW of power, against about 0.22 mW in the plan, mostly in the clock tree that drives the 192 spare flops, and 13.8 ps of insertion delay (327.3 ps against 350 ps). The tree builder gave the branch to lane 0's histogram SRAM one more buffer level with the 192 more sinks (run 20).
- The core chains are 13 flops longer than the first layout's, so a scan pattern set made for one does not fit the other.
- The spare gates carry no timing path, so a metal-only fix built from them must be timed on its own (runs 20 and 21).

Run 20's sign-off DRC sampled 59 of the die's 294 windows with no marker in a judged rule, and 63,963 markers lie in the 14 rules that stock blocks break too (63,496 in run 17). Run 21's release run sampled 59 windows as well. The other windows were not checked. Revision B stays as sampled, and releases 1.1 and 1.2 supersede it for the chip.

Release 1.2
-----------

Release 1.2 is revision B with ``DROP_COUNT`` cleared by a write and ``ID`` reading 0x5046_0122. Nine of revision B's spares and 24 rerouted nets make it on revision B's base layers, so it is a change in the metal and via layers alone.

Release 1.2 is commit ``bf7edf2``, the checkout of run 24. Its figures come from run 23, its whole sign-off (``make drop_clear_signoff SIGNOFF_FLAGS=--record`` on commit ``eef2893``), on the layout of run 22, and the worst new paths from the final stage's own timing of that layout (``make drop_clear_paths``). The patch needed no closure step, and the first try at choosing spares, which would have put one gate 50 um away, was changed before routing (run 22).

Run 23 ended ``SIGNOFF PASS`` for ``signoff/pershore_fpc_1g_drop_clear.toml`` with 29 checks passing. ``frozen`` held revision B's base layers, clock tree, ports, pins, pin order, outline and M8, M9, V7 and V8 with no change, ``equiv`` proved the final netlist against the patched RTL's synthesis, ``crossings`` passed with the new select flop behind its qualified enable, and all four goals passed, 24 nets rerouted among them. All seven project checks passed on the 1.2 layout once the four-state run was handed the patched copy's own design file, the spare check with the patch table among them. Run 24, one ``make drop_clear_signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``bf7edf2`` with the locked files beside it, ended ``SIGNOFF PASS`` under the release bars (30 checks, the lock and run 23's recorded figures compared) with every project check passing. The same checkout rebuilt the routed DEFs of releases 1.0 and 1.1, the grade's first layout and revision B with their recorded SHA-256 values and release 1.2's bit for bit.

``make drop_clear_signoff`` rebuilds the layout from a clean checkout into ``build/drop_clear/``: ``build/drop_clear/pershore_fpc.gds``, the final database ``13_final.odb`` with its DEF, the pictures, the patch table ``reports/patch_used.tsv``, the changed masks ``reports/changed_masks.tsv`` and the hand-off report ``build/drop_clear/reports/handoff_report.txt``, whose release copy is ``runs/23_handoff_report.txt``. It starts from revision B's routed database in ``build/1g_spares/``. Its RTL and bench are release 1.1's with ``eco/drop_clear_rtl.patch`` and ``eco/drop_clear_bench.patch`` on top, which make applies in ``build/drop_clear/src/``. ``make drop_clear_views`` writes its views into ``build/drop_clear/views/``, with ``pershore_fpc_patch.tsv`` (the spares used and the pins moved), ``pershore_fpc_spares.tsv`` (every spare, with the gate that uses it) and ``pershore_fpc_masks.tsv`` (the layers whose masks change). Up to commit ``f0554df``, the commits after ``bf7edf2`` change documents and run records and name the DRC draws' seeds in ``flow/drop_clear.mk``, none of which enters a layout. The whole-die DRC script and targets are commit ``7da3c5d``, and their seeds and tables commit ``31de598``, neither of which enters a layout: a clean clone of ``7da3c5d`` rebuilt all five routed DEFs with their recorded SHA-256 values (run 26).

.. code-block:: text

   build/drop_clear/13_final.def  263b54c81836f6222d3f69d9caebce8eba73f59209c26b0d93264b67f7108fe7

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Revision B (run 20)
     - Release 1.2 (run 23)
   * - Setup at SS, ``clk``
     - +111.3 ps (lane 1 predictor), all 36 setup and hold items pass in ``func`` and ``shift`` at SS, TT and FF
     - +111.3 ps on revision B's path (lane 1 predictor), worst new path +195.6 ps (core reset through the new reset nets), all 36 setup and hold items pass
   * - Register clock ``reg_clk``
     - crossings bounded to 1.0 ns
     - crossings bounded to 1.0 ns, the new select flop's crossing +535.1 ps
   * - Hold at FF
     - +7.4 ps (a spare flop's scan link)
     - +7.4 ps on revision B's link (a spare flop's scan link), worst new path +32.6 ps (the select flop's D), no hold buffer
   * - Scan shift
     - setup +437 ps at SS, hold +7.4 ps at FF
     - setup +437.5 ps at SS, hold +7.4 ps at FF
   * - Port budgets
     - held by ``sdc`` and ``slack``, output setup +284 ps at SS, output hold +36 ps at FF
     - held by ``sdc`` and ``slack``, output setup +281 ps at SS, output hold +36 ps at FF
   * - Insertion delay at SS
     - 327.3 ps at ``gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk``, spare flops among the 20,593 sinks
     - 327.3 ps at revision B's pin, ``gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk`` (run 20), ``clock_tree`` frozen
   * - Skew at the port registers
     - 3.6 ps
     - 4.5 ps
   * - Clock slew at TT
     - 30.9 ps
     - 30.9 ps, revision B's held figure (run 20), with ``clocks`` passing and the tree frozen
   * - SLVT share
     - 1.71%
     - 1.71%
   * - Outline
     - the 1.0 outline, 53.4% at the start of placement, 54.4% with the spares
     - 53.4% at the start of placement and 54.4% with the spares in the 1.0 outline, revision B's held figures (run 20), ``frozen``
   * - Pins
     - ports, pins, pin order and outline equal to the 1.0 routed DEF (``frozen``)
     - ports, pins, pin order and outline equal to the 1.0 routed DEF, revision B's held figures (run 20), ``frozen``, and the abstract equal to revision B's pin for pin (run 24)
   * - Layers
     - signals routed on M2 to M7, power on M8 and M9, the grade's grid
     - M8, M9, V7 and V8 unchanged (``frozen``), M1 to M7 and V1 to V6 made again
   * - Static IR drop
     - VDD 1.57% (9.88 mV), VSS 1.56% (9.85 mV), at histogram SRAMs
     - VDD 1.57%, VSS 1.56%
   * - DRC
     - no marker in a judged rule (59 of 294 windows sampled)
     - no marker in a judged rule in 38 draws, which checked all 39 windows that the changed nets touch
   * - DRC, whole die
     - not checked
     - 294 of 294 windows checked by 45 draws, 0 markers in judged rules (run 26)
   * - LVS, routing, antennas
     - clean (ASAP7 has no antenna rules and no LVS deck)
     - clean
   * - ECO: base cells moved or removed
     - not an ECO
     - 0 moved, removed or resized against revision B (``base_layers``)
   * - ECO: cells added
     - not an ECO
     - none, 9 spares used, 37 pins moved, 24 nets rerouted (the goal's bound)
   * - Spare cells
     - 96 groups, 2,112 cells, 254.7 um2, worst reach 16.6 um, ties, open outputs, clocks, chains and places checked on the routed layout
     - 2,103 unused, worst reach to an unused spare 16.6 um, the used ones carry exactly the patch table's connections
   * - Throughput
     - 1998 (2.0 Gvalues/s)
     - 1998
   * - Chunk-end stall
     - 39
     - 39
   * - Bit-exact against the model
     - seven runs of the 1.1 bench pass on the RTL and, in ``gatesim``, on the grade's synthesized netlist and revision B's final netlist
     - eight runs of the 1.2 bench pass on the RTL and, in ``gatesim``, on the 1.2 synthesized netlist and the final netlist
   * - Recursion slack at SS
     - lane 0 +124.2 ps, lane 1 +145.6 ps
     - lane 0 +124.2 ps, lane 1 +145.6 ps
   * - Size
     - 77,294 synthesized, 92,423 placed (2,112 spares)
     - 78,026 synthesized (the proof's reference), 92,423 placed
   * - Coverage
     - 100% and 99.8%
     - 100% and 99.8%
   * - Mutants
     - 29 of 30, 16 of 20
     - 29 of 30 (this draw), 17 of 20, and four hand-made mutants of the clear each fail the bench
   * - Power
     - 50.94 mW in the workload run at SS, SRAMs as estimates. The spares cost 0.53 mW, mostly in the clock tree.
     - 50.94 mW, 0.4 uW over revision B

.. figure:: drop_clear_layout.png
   :alt: Release 1.2 routed layout

   Release 1.2's signed-off layout of run 23, drawn by ``make drop_clear_picture`` with ``flow/drop_clear_picture.tcl``, with the routing layers hidden. The 24 changed nets and the nine used spares are framed and named by group, south of the register block. The reset branches that lose the count's pins run north into the core.

.. figure:: drop_clear_detail.png
   :alt: Release 1.2 patch area

   The area around release 1.2's used spares, with the cells drawn.

Release 1.2's views, from run 23's layout, read back +111.1 ps of setup at SS and +7.3 ps of hold at FF, against +111.3 ps and +7.4 ps at sign-off, and its abstract equals revision B's pin for pin (run 24).

Weak or unchecked in release 1.2:

- It has the five faults listed under Faults of the earlier layouts, which releases 1.1.1 and 1.2.1 mend.
- Release 1.2 makes every signal mask again (M1 to M7, V1 to V6), not only the lower ones, because the four reset branches that lose the count's reset pins run up to M7 and are routed again whole. Trimming a branch's wiring back from the pins it loses would keep the upper masks, and the flow does not do that.
- The 1.2 bench cannot see at the ports in which core cycle the clear acts, so the rule that a beat dropped in the clear's own cycle is not counted is checked exactly only by the model's tests. In traffic the bench accepts any single cut inside the write's window. The interface note's bound of four core cycles from a dropped beat to the count is a promise the bench relies on, not a measured figure (the RTL takes two).
- The changed windows took 38 DRC draws to cover, because the reset branches spread the change over 39 windows. Several were taken by only one or two draws, so a plain sign-off of a later change would check little of it.
- The abstract equals revision B's pin for pin but not byte for byte, because the database read from the DEF lists the supply pins first. The GDS differs from one stream to the next only in the dates of its cell records (run 24).
- Release 1.2 keeps revision B's scan chains, spare cost and insertion delay, listed under Revision B. Its 2,103 unused spares carry no timing path.

The changed nets' wires touch 39 of the die's 294 DRC windows. Run 23's draw and further ``--only drc`` draws with seeds 1 to 39 (but 22 and 23), 38 in all, checked every one of them with no marker in a judged rule. Window 12,3, a stretch of the reset branch ``net2852``, was taken by seed 35 alone, and window 13,2 by seeds 20 and 21 only. The changed nets' own shapes carry 170 markers of stock rules, counted once in each draw that checked them. The windows that the change does not touch were sampled as in revision B (run 23).

The whole-die DRC of release 1.2 is run 26. ``make drop_clear_drc_draws`` draws the sign-off's DRC on the routed DEF above with the seeds of ``DROP_CLEAR_SEEDS`` and ``DROP_CLEAR_DIE_SEEDS`` in ``flow/drop_clear.mk``, and ``make drop_clear_drc_die`` reads run 23's own draw and every one of those folders and writes the whole-die window table, committed as ``runs/26_drop_clear_drc_windows.tsv``. The 45 draws (run 23's 38 and seven more) checked all 294 windows, with 0 markers in judged rules and 294,521 markers in the 15 rules that stock blocks break too, and ``make drop_clear_drc_die`` ended ``PASS drc whole die: 294 of 294 windows checked by 45 draws, 0 with judged markers``. No fix was needed, so release 1.2's layout is unchanged. The four V8 arrays of the grade's SRAM feed straps, which none of the five draws of the grade's first layout took in (run 18), lie in windows that these draws checked, as does every other window.

Faults of the earlier layouts
-----------------------------

Five faults were found after release 1.2. Faults 1 to 3 and 5 lie in the RTL that every earlier release shares, so every layout above has them, and fault 5 was also in the first layouts of releases 1.1.1 and 1.2.1 (commit ``c34bd17``), which the chip no longer takes. Releases 1.1.1 and 1.2.1 mend all five, each with a bench run that fails on the earlier RTL or a check that fails on the earlier configuration.

1. A lane runs dry while the other lane stops at its chunk end. The input unit holds a beat at its head until its lane's FIFO has room, and holds ``s_axis_tready`` low for every lane meanwhile. With a source that interleaves the lanes in runs of eight beats, the lane that paces the source is the one whose FIFO is full, and the other lane's FIFO holds only what the last run brought. When the full lane stops for its 39-cycle histogram copy and clear, the other lane runs dry and loses up to 42 cycles at each of its chunk ends: lane 1's two-block job took 8,245 cycles across lane 0's chunk end against 8,206 inside one of lane 0's chunks. The interface note promised one value a lane a cycle apart from the lane's own chunk-end stall. The bench run ``neighbour_stall`` measures it.
2. The ports can complete a handshake while the logic behind them is in reset. ``s_axis_tready`` and ``reg_ack`` stay high in the first cycle of their domain's internal reset, so a beat offered then is taken and discarded. A register reset that only two ``reg_clk`` edges see low can hand the next access, raised in the first cycle after it, the acknowledge of the access that the reset abandoned: the write is not made and a read returns 0, ``ID`` included. The bench run ``short_resets`` cuts a core write with two-edge register resets and short core resets.
3. A dropped beat taken behind a lane beat that waits at the input's head is counted only when the head moves, so ``DROP_COUNT`` reads one short for as long as the output is held (17 with 18 dropped in the bench), and in release 1.2 a clear in that time leaves a beat that was dropped before it. The bench run ``held_drop`` reads the count under a held output.
4. The static IR drop was judged with each supply fed along the whole length of the block's M9 pins, and the whole 2% of the requirements was given to the block, leaving the chip no share although the chip's drop adds to the block's. The earlier layouts use 1.49% to 1.57% of it on their M9 pins, and on a 50 um bump grid read 5.53% on VDD and 11.87% on VSS (run 10). The feed check (``scripts/feed_points.py --check``) fails on their configurations.
5. A lane takes a ``START`` as a new job while its job's last words still wait in the output register and its spare, although ``CTRL.ACTIVE`` reads 1 and the interface note gives such a ``START`` as ignored. The lane's own active flag falls as soon as its packer is empty, up to the time the output takes the job's last beat, and the ``START`` then samples ``BOUND`` and ``BLOCKS``, clears ``OUTLIERS`` and ``STALL``, and leaves the lane active and waiting for the new job's beats. The bench run ``held_start`` writes a ``START`` while the output holds the last two beats.

The earlier layouts stay buildable and signed off to the targets of their time, and the chip no longer takes them.

Release 1.1.1
-------------

Release 1.1.1 is the 800 MHz hand-off part: the second low-power layout's sources with the mends of faults 1 to 3 and 5, laid out anew on the wider M9 mesh of fault 4's mend with the second low-power layout's settings. Its function, registers, ``ID`` (0x5046_0112), outline, ports, pins, pin order and macro places are those of the second low-power layout. Its sources are the frozen 1.0 sources with release 1.1's, the low-power layouts' and its own patches (``eco/r111_rtl.patch``, ``eco/r111_input_rtl.patch``, ``eco/r111_bench.patch``, ``eco/r111_start_rtl.patch``, ``eco/r111_start_bench.patch``), which make applies in ``build/r111/src/``.

- The lanes' input beats sit in one pool of 22 beats that the lanes share (``fpc_beat_pool``), in place of a twelve-beat FIFO in each lane. A lane counts as full when the pool is full, or when it holds 3 beats while no other lane's job is fed. ``neighbour_stall``: 8,206 cycles across lane 0's chunk end and alone, 0 extra against the limit of 4. The interface note, section Input stream, gives the rule.
- ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are low from the third edge of their clock after their reset pin falls. The register port clears from the edge that raises the register block's reset, so ``reg_ack`` is low in every cycle of that reset and a late acknowledge of an abandoned access cannot set it (``short_resets``).
- A dropped beat that waits in the input's skid register is counted within three cycles of the cycle that took it (``held_drop``).
- A lane takes a ``START`` only while none of its words waits in the output register or its spare (``word_held`` from ``fpc_axis_out``), so exactly when ``CTRL.ACTIVE`` reads 0. ``held_start`` holds the output with a job's last two beats in the output register and its spare, writes ``BLOCKS``, ``BOUND`` and ``START``, and checks that ``ACTIVE`` reads 0 within 32 cycles of the last beat, that ``OUTLIERS`` keeps the job's count, and that a later beat for the lane is dropped.
- The M9 straps are 2.0 um wide, one of each net every 6.0 um, 21 VDD and 22 VSS straps (``flow/feed_grid.tcl``), and the sign-off feeds each supply at the chip's bumps: 777 VDD and 792 VSS feed points on V9 arrays under bump columns 50 um apart, written by ``scripts/feed_points.py``. An ``ir_drop_pct`` goal holds the block to 1.7%, and the chip keeps 0.3 points (integration notes, section Power).
- The route stage repairs the ``scan_en`` and ``test_mode`` nets with their case analysis lifted (``repair_design_free_ports``), and leakage recovery keeps the threshold voltage of untimed cells (``recover_keep_untimed``). Run 36's layout, repaired under case analysis, missed the slew limit on 27 SE pins of the ``test_mode`` net, at up to 0.394 ns against 0.32 ns.
- The clock tree's leaves are built of BUFx4 to BUFx12f, with BUFx16f at the root only (``flow/r111_settings.tcl``). With BUFx16f in the list the tree put it on 58 leaf nets, and the layout drew 34.15 mW against the goal of 34.0 mW (run 42).

Release 1.1.1 is commit ``f0f6ff5``. Run 42, ``make r111_signoff SIGNOFF_FLAGS=--record`` on the development build with the layout inputs of ``f0f6ff5``, ended ``SIGNOFF PASS`` with 29 checks, and every project check, the feed check and the idle power check passed. Run 44, ``make r111_signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``f0f6ff5`` with the locked files beside it, ended ``SIGNOFF PASS`` under the release bars (30 checks, the lock and run 42's 23 recorded figures compared), every project check, the feed check and the idle check passed, and its routed DEF has run 42's SHA-256. The commits after ``f0f6ff5`` change documents, run records and the committed DRC tables, none of which enters the layout.

The whole-die DRC of release 1.1.1 is run 45. ``make r111_drc_draws`` draws the sign-off's DRC on the routed DEF below with the 11 seeds of ``R111_DRC_SEEDS`` in ``flow/r111.mk``, each in its own folder, and ``make r111_drc_die`` reads those draws and the whole sign-off's own and writes the whole-die window table, which equals the committed ``runs/43_r111_drc_windows.tsv``. The 12 draws checked all 294 windows, 82 of them by one draw only, with 0 markers in judged rules and 288,570 markers in the 16 rules that stock blocks break too, and ``make r111_drc_die`` ended ``PASS drc whole die: 294 of 294 windows checked by 12 draws, 0 with judged markers``. The seeds were chosen from the sign-off's window ranking reckoned outside the project, as run 43 describes.

``make r111_signoff`` rebuilds the layout from a clean checkout into ``build/r111/``: the patched sources, ``build/r111/pershore_fpc.gds``, the routed database ``10_eco.odb`` with its DEF, the picture and the hand-off report. ``make r111_views`` writes its views into ``build/r111/views/``.

.. code-block:: text

   build/r111/10_eco.def  11410097beea0124fb81cc2e57bef8864e23e0abb1fd759ebd4a5c177057daec

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Figure
     - Second low-power layout (run 33)
     - Release 1.1.1 (run 42)
   * - Power in the workload run at SS
     - 33.33 mW
     - 33.93 mW against the goal of 34.0 mW
   * - Idle power apart from the SRAM estimates (own run)
     - 1.823 mW
     - 1.846 mW against the limit of 2.2 mW: SRAM models 0.518, sequential 0.415, clock network 0.694, combinational 0.219
   * - Setup at SS, ``clk``
     - +54.2 ps, in lane 0's predictor
     - +76.2 ps, lane 0's histogram count to its SRAM's write data
   * - Hold at FF, both modes
     - +9.2 ps, at ``reg_wdata[4]``
     - +7.7 ps, a scan input of lane 1's packer
   * - Scan shift
     - setup +535 ps at SS, hold +9.2 ps at FF
     - setup +587 ps at SS, hold +7.7 ps at FF
   * - Port budgets
     - output setup +466 ps at SS, output hold +47 ps at FF
     - output setup +448 ps at SS, output hold +42 ps at FF
   * - Insertion delay at SS
     - 335.6 ps at lane 1's histogram SRAM
     - 333.4 ps at lane 0's histogram SRAM ``wclk`` (limit 350)
   * - Skew at the port registers, clock slew at TT
     - 14.8 ps, 34.4 ps
     - 9.4 ps, 34.5 ps
   * - Threshold voltage of placed logic cells
     - RVT 96.65%, LVT 1.33%, SLVT 2.01%
     - RVT 96.73%, LVT 1.27%, SLVT 2.01%
   * - Outline, pins
     - release 1.0's outline, 53.4%, ``frozen``
     - the same outline, 54.1% at the start of placement, ``frozen``
   * - Static IR drop
     - VDD 1.49%, VSS 1.54%, fed along the M9 pins
     - VDD 1.286% (8.1 mV), VSS 1.249% (7.87 mV) on the chip's bump feed, against the block's 1.7%
   * - Slew and capacitance
     - met
     - worst slew 0.292 ns at SS, at a repair buffer's input (limit 0.32)
   * - Throughput, chunk-end stall, neighbour lane
     - 1998, 39; the neighbour lane lost up to 42 cycles
     - 1999, 39; 0 extra cycles
   * - Bit-exact against the model
     - seven runs on the RTL and both netlists
     - eleven runs, with ``neighbour_stall``, ``short_resets``, ``held_drop`` and ``held_start``, on the RTL and both netlists from four start states
   * - Recursion slack at SS
     - lane 0 +90.9 ps, lane 1 +96.4 ps
     - lane 0 +113.8 ps, lane 1 +115.3 ps
   * - Size
     - 77,187 synthesized, 88,213 placed
     - 78,836 synthesized, 88,894 placed
   * - Coverage, drawn mutants
     - 100% and 98.2%; 29 of 30, 17 of 20
     - 100% and 98.2%; 30 of 30, 18 of 20
   * - DRC
     - 294 of 294 windows, 15 draws (run 35)
     - 294 of 294 windows, 12 draws, 0 judged, 288,570 stock markers (run 45)
   * - Views check
     - 15 of 15
     - 15 of 15, 148 ``clk`` outputs within 0.16 ps

.. figure:: r111_layout.png
   :alt: Release 1.1.1 routed layout

   Release 1.1.1's layout of run 42, drawn by ``make r111_gds`` (``flow/picture.tcl`` on the routed DEF). The M9 straps, 2.0 um every 6.0 um a supply, cover most of the core.

Weak or unchecked in release 1.1.1:

- Power in the workload run is 33.93 mW against the goal of 34.0 mW, a margin of 0.07 mW.
- The equivalence proofs of the low-power RTL against release 1.1's (``make lp2_rtl_equivalence``) cover the second low-power layout's RTL, not release 1.1.1's. ``make r111_rtl_equivalence`` proves release 1.1.1's fine and port gates transparent on its own RTL for the stream units, the packer, the predictor and the lane, with ``test_mode`` free and held at 0. The beat pool's proofs end without an answer, and the register block and the top are not proved (run 46). The pool rests on the bench, the gate check and the mutants.
- The bench run ``held_start`` holds the output from the third-to-last beat of the job's packet, so that the last two beats wait in the output register and its spare, and runs at the workload's bound. Whether the packer is empty while the job's last two words wait there depends on the packet and on the cycle the hold starts, so a hold from the cycle after the last input beat meets the case for some jobs only, and only for those would a run built that way fail without the mend.
- A new job can still lose a few cycles once at its start, when the source gives it one beat and then a whole run of the other lane (interface note, section Input stream).
- Of the two control mutants that the sign-off leaves alive, the code builder's is proved equivalent on cycle models of the RTL, and the predictor's (``fetch_valid`` reset to 1 in lane 1) is argued equivalent, not proved. At the lane's own pins it changes values in cycles where they are not read, which the argument does not cover (run 46).
- The IR figure rests on the chip's feed as the integration notes give it, and the SRAM currents are estimates.

Release 1.2.1
-------------

Release 1.2.1 is the 1 GHz hand-off part: release 1.2's sources with the same mends as release 1.1.1, synthesized at 1.0 ns and laid out anew as revision B was, with its 96 groups of spare cells through the core, on the wider M9 mesh. It is a new layout, not a change in the metal layers of release 1.2, so the chip makes every mask again. Its function, registers, ``ID`` (0x5046_0122), outline, ports, pins and pin order are release 1.2's. Its sources are the frozen 1.0 sources with release 1.1's and 1.2's patches and its own (``eco/r121_rtl.patch``, ``eco/r121_bench.patch``, ``eco/r121_input_rtl.patch``, ``eco/r121_start_rtl.patch``, ``eco/r121_start_bench.patch``), which make applies in ``build/r121/src/``. The mends and the feed are release 1.1.1's, listed above.

Release 1.2.1 is commit ``f0f6ff5``. Run 42, ``make r121_signoff SIGNOFF_FLAGS=--record`` on the development build with the layout inputs of ``f0f6ff5``, ended ``SIGNOFF PASS`` with 29 checks. The project's checks and the feed check passed, with one item of the placement check open: with its 2,112 spare cells the core is 55.2% used, 0.7 points over the project's own bound of 53 +/- 1.5%. The specification's 53% at the start of placement is met at 54.3%; the pool takes about one point more than the twelve-beat FIFOs. The item is listed as ``utilization_with_spares`` in ``tb/pending``. Run 44, ``make r121_signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``f0f6ff5`` with the locked files beside it, ended ``SIGNOFF PASS`` under the release bars (30 checks, the lock and run 42's 23 recorded figures compared), the project's checks and the feed check passed with the same item open, and its routed DEF has run 42's SHA-256.

The whole-die DRC of release 1.2.1 is run 45. ``make r121_drc_draws`` draws the sign-off's DRC with the 12 seeds of ``R121_DRC_SEEDS`` in ``flow/r121.mk``, and ``make r121_drc_die`` reads those draws and the whole sign-off's own; its table equals the committed ``runs/43_r121_drc_windows.tsv``. The 13 draws checked all 294 windows, 67 of them by one draw only, with 0 markers in judged rules and 302,768 markers in the 15 rules that stock blocks break too, and ``make r121_drc_die`` ended ``PASS drc whole die: 294 of 294 windows checked by 13 draws, 0 with judged markers``.

``make r121_signoff`` rebuilds the layout from a clean checkout into ``build/r121/``: the patched sources, ``build/r121/pershore_fpc.gds``, the routed database ``10_eco.odb`` with its DEF, the spare picture and the hand-off report. ``make r121_views`` writes its views into ``build/r121/views/``, with ``pershore_fpc_spares.tsv``, every spare cell.

.. code-block:: text

   build/r121/10_eco.def  8960c78b3710bcff68c1b6a956a5df98eccdfc71787393a767b43259849486ea

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Figure
     - Release 1.2 (run 23)
     - Release 1.2.1 (run 42)
   * - Power in the workload run at SS
     - 50.94 mW
     - 48.11 mW
   * - Setup at SS, ``clk`` at 1.0 ns
     - +111.3 ps
     - +92.4 ps, in lane 1's predictor
   * - Hold at FF, both modes
     - +7.4 ps
     - +6.9 ps, ``scan_in[3]`` to a scan input in lane 1's predictor
   * - Scan shift
     - setup +437.5 ps, hold +7.4 ps
     - setup +410 ps, hold +6.9 ps
   * - Port budgets
     - output setup +281 ps, output hold +36 ps
     - output setup +217 ps, output hold +40 ps
   * - Insertion delay at SS
     - 327.3 ps
     - 336.1 ps at lane 1's histogram SRAM ``rclk``
   * - Skew at the port registers, clock slew at TT
     - 4.5 ps, 30.9 ps
     - 11.4 ps, 31.8 ps
   * - Threshold voltage of placed logic cells
     - SLVT 1.71%
     - LVT 98.17%, SLVT 1.83%
   * - Outline, pins
     - revision B's, 53.4%, 54.4% with spares
     - release 1.0's outline and pins, ``frozen``; 54.3% at the start of placement, 55.2% with spares (open)
   * - Spares
     - 9 used, 2,103 unused
     - 2,112 unused, the worst cell 16.7 um from a spare of some kind
   * - Static IR drop
     - VDD 1.57%, VSS 1.56%, fed along the M9 pins
     - VDD 1.601% (10.1 mV), VSS 1.550% (9.76 mV) on the chip's bump feed, against the block's 1.7%
   * - Throughput, chunk-end stall, neighbour lane
     - 1998, 39; the neighbour lane lost up to 42 cycles
     - 1999, 39; 0 extra cycles
   * - Bit-exact against the model
     - eight runs on the RTL and both netlists
     - twelve runs, with ``neighbour_stall``, ``short_resets``, ``held_drop`` and ``held_start``, on the RTL and both netlists from four start states
   * - Recursion slack at SS
     - +124.2 ps, +145.6 ps
     - +141.0 ps, +113.6 ps
   * - Size
     - 92,423 placed
     - 78,920 synthesized, 94,942 placed with the spares
   * - Coverage, drawn mutants
     - 100% and 99.8%; 29 of 30, 17 of 20
     - 100% and 99.6%; 30 of 30, 18 of 20
   * - DRC
     - 294 of 294 windows, 45 draws (run 26)
     - 294 of 294 windows, 13 draws, 0 judged, 302,768 stock markers (run 45)
   * - Views check
     - 15 of 15
     - 15 of 15, setup and hold read back as at sign-off

.. figure:: r121_layout.png
   :alt: Release 1.2.1 routed layout with its spare groups

   Release 1.2.1's layout of run 42, drawn by ``make r121_gds`` (``flow/spares_picture.tcl``), with the 96 spare groups framed and named.

Weak or unchecked in release 1.2.1:

- Hold at FF is +6.9 ps, on a scan input's path. Flat timing at the top may read a few ps less.
- The core is 55.2% used with its spares, over the project's own bound (``tb/pending``).
- The bench holds twelve runs, the most that the sign-off's bench check allows, so a further run must take the place of one.
- Its 2,112 spares carry no timing path, so a later fix must be timed on its own.
- A new job can still lose a few cycles once at its start, as in release 1.1.1.
- The same two control mutants survive as in release 1.1.1, with the same results (run 46).

Sources since releases 1.0 and 1.1
----------------------------------

Since releases 1.0 and 1.1, ``rtl/``, ``model/``, ``tests/`` and the bench are unchanged (``tb/`` gained only the locked pending list), and ``eco/`` gained release 1.2's two patches and gate table, which only release 1.2's build applies. Release 1.1's build names its own two patches. The constraints now read the core period, its uncertainty and the crossing bound from ``constraints/grade.tcl``, the floorplan and power stages gained steps that only the grade's settings turn on, and the spare stage runs only in revision B's build. A clean checkout of ``d88db65`` rebuilds release 1.0's routed DEF and release 1.1's with the SHA-256 values of runs 11, 13 and 14 (run 18).
