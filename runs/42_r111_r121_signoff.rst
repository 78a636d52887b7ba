Releases 1.1.1 and 1.2.1 with the START mend: whole sign-off
============================================================

Run 42 lays both hand-off parts out anew with the mend of the fifth fault (a lane took a ``START``
while ``CTRL.ACTIVE`` still read 1) and signs them off with ``--record`` on the development build.
The mend is ``eco/r111_start_rtl.patch`` and ``eco/r121_start_rtl.patch``: ``fpc_lane`` takes a
``START`` only when ``word_held`` from ``fpc_axis_out`` is low for the lane, so exactly when
``CTRL.ACTIVE`` reads 0. The bench run ``held_start`` (``eco/r111_start_bench.patch`` and
``eco/r121_start_bench.patch``) failed on both parts without the mend, with six errors each:
``OUTLIERS`` read 0 against the job's 69, ``ACTIVE`` still read 1 118 cycles (release 1.1.1) and
148 cycles (release 1.2.1) after the job's last beat, two beats of a second packet left, and
``DROP_COUNT`` read 0 where the lane should have dropped the later beat. With the mend it passes
on the RTL and on both netlists of each part.

The layouts were built with ``make -j2 r111_gds r121_gds THREADS=8`` and signed off one after the
other with eight jobs: ``make r121_signoff SIGNOFF_FLAGS=--record CORES=8`` (2,665 s in the
sign-off command) and ``make r111_signoff SIGNOFF_FLAGS=--record CORES=8`` (3,565 s), with three
to five DRC draws of run 43 beside them. Both ended ``SIGNOFF PASS`` with 29 checks.

Release 1.1.1: the clock tree's power
-------------------------------------

The first layout of release 1.1.1 with the mend (routed DEF e5e9e16e...) passed every check of a
preview sign-off but the power goal: 34.149 mW against 34.0 mW, where the layout of run 39 drew
33.847 mW. The clock network took 0.287 mW more. The mend adds one term to each lane's ``START``
condition, and the tree builder then built a different tree: 58 leaf nets were driven by BUFx16f, with about 22 sinks each, where
run 39's tree had 16. A BUFx16f at a leaf switches far more input and internal capacitance than the
load of 22 flops needs.

The fix keeps the tree's structure and takes BUFx16f out of the list that the builder picks leaf
and branch buffers from, leaving it as the root buffer (``clock_buffers`` in
``flow/r111_settings.tcl``). The tree stage counted only listed buffers as tree cells when it set
the trunk nets' layers, so it now counts the root buffer too (``flow/cts.tcl``), and the trunks
above it stay on M6 and M7; layouts whose list holds BUFx16f are unchanged, and release 1.0's and
release 1.2.1's routed DEFs rebuilt bit for bit with it.

.. list-table::
   :header-rows: 1

   * - Release 1.1.1 with the mend
     - BUFx4 to BUFx16f at the leaves
     - BUFx4 to BUFx12f at the leaves
   * - Routed DEF
     - e5e9e16e...
     - 11410097...
   * - Power in the workload run at SS
     - 34.149 mW, FAIL against 34.0
     - 33.93 mW
   * - Insertion delay at SS, tree stage and routed
     - not kept
     - 348.4 ps and 333.4 ps
   * - Setup at SS, hold at FF (sign-off)
     - +37.6 ps, +7.4 ps
     - +76.2 ps, +7.7 ps

Release 1.2.1
-------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 440 s
   PASS  equiv        6 of 6 items passed, 639 s
   PASS  slack        36 of 36 items passed, 884 s
   PASS  power        4 of 4 items passed, 2143 s
   PASS  gatesim      24 of 24 items passed, 2306 s
   PASS  drc          3 of 3 items passed, 2498 s
   PASS  ir           2 of 2 items passed, 2541 s
   PASS  mutants      2 of 2 items passed, 2665 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pershore_fpc_1g-r121: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  pershore_fpc_floorplan  utilization at the start of placement 54.3% (target 53%) utilization with 2112 spare cells (254.7 um2) 55.2% OPEN ... 852 passed, 0 failed, 1 open
   PASS  pershore_fpc_insertion_delay  clk 336.1 gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk sinks 20486; ... worst 336.1 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +141.0;lane 1 +113.6;
   PASS  pershore_fpc_spares  PASS spare check: 6 of 6 passed, 19.0 s
   project checks: 0 failed, 1 open
   PASS block share: ir_drop_pct at most 1.7
   PASS feed points VDD: 777 points on 21 M9 straps
   PASS feed points VSS: 792 points on 22 M9 straps

Setup +92.4 ps at SS (lane 1's predictor, ``fetch_x[3]`` to ``sum_partial[32]``), hold +6.9 ps at FF
(``scan_in[3]`` to a scan input in lane 1's predictor), 48.11 mW in the workload run, IR 1.6006% on
VDD and 1.5497% on VSS, bench 12 runs, gatesim 24 of 24, coverage 100% of lines and 99.6% of
branches, mutants 30 of 30 and 18 of 20 in control, 63,571 unjudged stock markers in 59 windows.
The routed DEF (8960c78b...) is the one that the layout stage built before the clock-tree change
and after it.

The two control mutants that survive are those of run 39: the case match of ``BUILD_LIMIT_CHECK``
in the code builder held at 1, and the constant of ``fetch_valid <= 1'b0`` in lane 1's predictor
inverted.

Release 1.1.1
-------------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 675 s
   PASS  equiv        6 of 6 items passed, 719 s
   PASS  slack        36 of 36 items passed, 1171 s
   PASS  clocks       16 of 16 items passed, 2610 s
   PASS  gatesim      22 of 22 items passed, 2833 s
   PASS  drc          3 of 3 items passed, 3085 s
   PASS  mutants      2 of 2 items passed, 3338 s
   PASS  power        4 of 4 items passed, 3343 s
   PASS  ir           2 of 2 items passed, 3565 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pershore_fpc_lp2-r111: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  pershore_fpc_floorplan  utilization at the start of placement 54.1% (target 53%) ... 851 passed, 0 failed, 0 open
   PASS  pershore_fpc_insertion_delay  clk 333.4 gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk sinks 20293; ... worst 333.4 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +113.8;lane 1 +115.3;
   PASS  pershore_fpc_port_paths  PASS pershore_fpc_port_paths: 182 of 182 outputs QN -> INVx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL -> port
   project checks: 0 failed, 0 open
   PASS block share: ir_drop_pct at most 1.7
   PASS feed points VDD: 777 points on 21 M9 straps
   PASS feed points VSS: 792 points on 22 M9 straps
   PASS pershore_fpc_idle_power: idle 1.846 mW without the SRAM estimates, limit 2.2 mW (SRAM models 0.518, sequential 0.415, clock network 0.694, combinational 0.219, leakage 1.229; 15.846 mW with the estimates)

Setup +76.2 ps at SS (lane 0's histogram count to its SRAM's write data), hold +7.7 ps at FF (a
scan input of lane 1's packer, from lane 0's packer), power 33.93 mW against the goal of 34.0 mW
(clock network 2.93 mW), IR 1.2857% on VDD and 1.2494% on VSS, bench 11 runs, gatesim 22 of 22,
coverage 100% of lines and 98.2% of branches, mutants 30 of 30 and 18 of 20 in control, 61,248
unjudged stock markers in 59 windows. The two control mutants that survive are release 1.2.1's
two. In the draw of all mutants the sign-off set one aside by its own rule, without proof, and drew
another (a packer data bit held at 1, which its note counts among changes to a RAM's idle pins,
unused reads, order of words or scan mode), and proved one equivalent (``spare_dest[1]`` of the
output unit held at 0).
