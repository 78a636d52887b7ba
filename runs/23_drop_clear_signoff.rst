Release 1.2: sign-off
=====================

Run 23 is ``make drop_clear_signoff SIGNOFF_FLAGS=--record THREADS=8 CORES=8`` on the development build of commit ``eef2893``, on the layout of run 22 (routed DEF SHA-256 263b54c81836f6222d3f69d9caebce8eba73f59209c26b0d93264b67f7108fe7). It brought revision B up to date (nothing rebuilt but its GDS), streamed the GDS and drew the pictures, then ran ``signoff run signoff/pershore_fpc_1g_drop_clear.toml`` and the project's checks. The sign-off took 32.0 minutes.

Sign-off
--------

.. code-block:: text

   PASS  bench        12 of 12 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  crossings    8 of 8 items passed, 406 s
   PASS  frozen       10 of 10 items passed, 474 s
   PASS  routing      6 of 6 items passed, 1184 s
   PASS  rtl          6 of 6 items passed, 1237 s
   PASS  gatesim      16 of 16 items passed, 1356 s
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  drc          3 of 3 items passed, 1593 s
   PASS  mutants      2 of 2 items passed, 1696 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pershore_fpc_1g-drop-clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held ``base_layers``, ``clock_tree``, ports, pins, pin order, outline and the layers M8, M9, V7 and V8 against revision B's routed DEF with 0 changes each, and counted 0 cells added, removed, resized or moved and 24 nets rerouted, the goal's bound. ``equiv`` proved the final netlist against the patched synthesis, ``rtl`` against the 1.2 RTL, and ``gatesim`` ran the eight runs of the 1.2 bench on the final netlist. ``bench`` ran the same eight runs on the RTL, the new ``clears`` run among them.

Project checks
--------------

The project's checks failed once in this run, at the four-state run alone. The target had handed it the 1.2 design file of the build folder (``build/drop_clear/design.json``), whose RTL paths count from the project's root, where the check reads them from the design file's own folder. The grade hands over the patched copy's own design file for that reason. The target now hands over ``build/drop_clear/src/design.json`` (commit ``b38b057``), and the project's checks, run again on the same layout, all passed:

.. code-block:: text

   PASS  pershore_fpc_floorplan  utilization at the start of placement 53.4% (target 53%) utilization with 2112 spare cells (254.7 um2) 54.4% ...
   PASS  pershore_fpc_insertion_delay  clk 327.3 gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk sinks 20593;reg_clk 59.6 ... worst 327.3 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +124.2;lane 1 +145.6;
   PASS  pershore_fpc_slvt_share  1.71% SLVT (1585 of 92423 placed logic cells, limit 32%)
   PASS  pershore_fpc_scan_flush  16 chains, 20686 flops, lengths 1372/1372/1372/1372/1373/1372/1372/1372/1372/1373/1372/1372/1372/1372/1373/103
   PASS  pershore_fpc_xcheck  rtl 0 unknown in 1199 clk and 300 reg_clk checks; netlist 0 unknown in 1199 clk and 300 reg_clk checks
   PASS  pershore_fpc_spares  PASS spare check: 7 of 7 passed
   project checks: 0 failed, 0 open

The floorplan check reads revision B's placement, which ``frozen`` holds cell for cell. The spare check read the patch table (``reports/patch_used.tsv``) and passed its ``patch`` part with 9 used spares, 25 of their pins and 37 moved pins on their listed nets. ``make drop_clear_spares_check_broken`` put ``spare_g07_nand2x1_3`` A back on its group's low tie, and the check failed there at ``patch`` and ``ties``, as it must.

Against revision B
------------------

Figures at SS 0.63 V 100 C with 5% OCV, hold at FF, from run 20 and run 23:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (revision B)
     - Run 23 (release 1.2)
   * - Setup, func, SS
     - +111.3 ps (lane 1 predictor)
     - +111.3 ps, the same path
   * - Setup, shift, SS
     - +437.2 ps
     - +437.5 ps
   * - Hold, func and shift, FF
     - +7.4 ps (a spare flop's scan link)
     - +7.4 ps, the same link (``spare_g64_sdfhx1_1``)
   * - Worst new path, func
     - none
     - setup +195.6 ps SS (core reset through the new reset nets to ``drop_count[10]``), hold +32.6 ps FF (the select flop's D)
   * - Worst new path, shift
     - none
     - setup +535.1 ps SS (held address to the select flop, the 1.0 ns crossing bound), hold +32.6 ps FF (the select flop's D)
   * - Insertion delay, SS
     - 327.3 ps at ``gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk``
     - 327.3 ps, the same pin
   * - Recursion slack, SS
     - lane 0 +124.2 ps, lane 1 +145.6 ps
     - the same
   * - Power, workload run at SS
     - 50.939 mW
     - 50.939 mW (+0.4 uW)
   * - Static IR drop
     - VDD 1.57%, VSS 1.56%
     - the same
   * - Wire length
     - 520,272 um
     - 520,356 um
   * - Nets rerouted against revision B
     - 
     - 24
   * - Spares used, left
     - 0, 2,112
     - 9 (SDFHx1 1, NAND2x1 1, NOR2x1 3, INVx1 2, BUFx2 1, AOI22x1 1), 2,103
   * - Masks changed
     - 
     - M1 to M7 and V1 to V6 (``reports/changed_masks.tsv``)

The new paths come from the final stage's own extraction (``make drop_clear_paths``), the rest from the sign-off. Every new path has more slack than the worst path of its mode, so the sign-off's worst paths are revision B's. The select flop's scan link is a new shift path in name only, because the flop keeps its chain neighbour. The synthesized cell count that ``size`` reads is the patched synthesis's, 78,026 against the grade's 77,294. It is the reference of the proof, not the layout, which keeps revision B's 92,423 placed cells.

Spares left
-----------

With the nine used spares taken out, every placed logic cell is still within 20 um of an unused spare of every kind. The worst distance is 16.6 um, to a high tie, as in revision B. The kinds the patch took lost the most: INVx1 from 14.5 to 16.2 um, BUFx2 from 14.7 to 16.3 um, SDFHx1 from 12.7 to 16.2 um and AOI22x1 from 15.1 to 16.1 um. Group g07 gave five cells (NAND2x1, AOI22x1, SDFHx1, BUFx2, INVx1), g08 two (NOR2x1, INVx1) and g19 two (NOR2x1 x2), and g07's low tie now also holds bit 4's read term.

DRC of the changed windows
--------------------------

The deck checks 59 of the die's 294 windows in a draw. Windows are 9.9694 x 9.4693 um, 21 columns by 14 rows from the die's origin. The changed nets' wires, vias and patches touch 39 of them, because the reset branches that lose pins run across the core. ``scripts/drc_windows.py`` (``make drop_clear_drc_windows``) reads which windows each draw checked from its ``drc`` folder, and takes a draw only if its report names the 1.2 DEF's SHA-256 among its inputs.

Run 23's own draw (seed 0) checked 10 of the 39. Further draws ran as ``signoff run signoff/pershore_fpc_1g_drop_clear.toml --only drc --seed N -j 2`` to ``-j 6`` with their own ``--out``, seeds 1 to 3 on the build folder and the rest on ``build/drc_copy``, a copy of the final DEF (the same SHA-256) and of its GDS (the same records but for the dates), so that the build could be rebuilt meanwhile. A draw took 14 to 27 minutes beside other runs. Three earlier draws (seeds 4 to 6) ran from a copy outside the project, whose report names no inputs, and were run again. After 38 draws (seed 0 and seeds 1 to 39 but 22 and 23, whose runs were stopped unfinished), every one of the 39 windows had been checked:

.. code-block:: text

   window  changed nets                             checked by seeds               judged markers
   12,0   drop_reset drop_reset_n net1173 +1       8                              0
   13,0   _025338_ _025339_ _043634_ +5            14,17,18,28,35                 0
   14,0   _025339_ _052920_ release_bit5 +1        0,16,35                        0
   11,1   net3627                                  2,13                           0
   12,1   _043634_ drop_reset drop_reset_n +7      7,8,13,18,25,27,31             0
   13,1   _020157_ _025338_ _025339_ +9            1,2,3,6,9,12,15,18,30,33,35    0
   14,1   _025339_ _052920_ net3647 +4             2,3,4,8,16,18,28,31,33,37,39   0
   15,1   net3647 spare_g08_tie_lo                 0,1,4,12,13,16,28,31,34        0
   16,1   net3647                                  5,15,18,20,24,29,34,35,36,37   0
   17,1   net3647                                  0,1,4,9,10,11,14,20,30,31,34,35,38 0
   18,1   net3647                                  0,4,5,10,11,19,21,24,28,29,30,31,32,33,34,35,36,38 0
   19,1   net3647                                  1,3,6,7,9,10,12,19,30          0
   20,1   net3647                                  10,28,33,35                    0
   10,2   net3627                                  8,16,32                        0
   11,2   net3627                                  3,28                           0
   12,2   net2852 net2872 net3627 +1               4,9,10,13,14,16,19,20,21,24,25,27,30,32,33,38 0
   13,2   _020157_ drop_clear drop_reset_nor +3    20,21,34,38                    0
    7,3   net3627                                  0,3,5,13,15,20,21,25,33        0
    8,3   net3627                                  0,10,13,14,34                  0
    9,3   net3627                                  5,13,16                        0
   10,3   net3627                                  6,7,10,13,19,24,26             0
   11,3   net3627                                  0,13,14,21,24,31,34,36         0
   12,3   net2852                                  35                             0
   13,3   net3647                                  14,16,21,25,28                 0
   10,4   net3627                                  0,2,7,11,27,33,34,35,38        0
   11,4   net3627                                  17,20,24,27,28,36              0
   12,4   net2852                                  1,3,4,7,11,16,20,26,27,39      0
   13,4   net2852                                  2,5,31,39                      0
   14,4   net2852                                  1,2,4,12,19,24,29,31,32,37     0
   11,5   net3627                                  1,6,7,10,26,27,31,38           0
   14,5   net2852                                  2,5,9,14,19,24,25,34           0
   11,6   net3627                                  4,5,12,16,24,26,33,37,38       0
   14,6   net2852                                  0,2,10,17,18,25,26,27,39       0
   11,7   net3627                                  2,3,6,9,12,14,15,17,18,26,32,36 0
   14,7   net2852                                  1,2,6,10,11,12,13,17,20,21,27,30,31,35 0
   11,8   net3627                                  4,5,8,17,26,27,28,32,34        0
   14,8   net2852                                  3,8,10,19,25,26,30,31          0
   15,8   net2852                                  1,4,8,10,18,26,28,33,38        0
   15,9   net2852                                  0,11,16,18,24,25,28,30,39      0

Every draw passed, and no checked window holds a marker of a judged rule. The changed nets' own shapes carry 170 markers of stock rules, counted once in each draw that checked them. Those are rules that stock blocks break too, which sign-off counts apart and does not judge.

After 32 draws window 12,3 (119.6 to 129.6 um east, 28.4 to 37.9 um north, a stretch of the reset branch ``net2852``) was still unchecked, and six more draws were run; seed 35 took it, with no judged marker. The window with ``drop_clear``, ``drop_reset_nor`` and g19's low tie (13,2) was taken by seeds 20 and 21 only. ``make drop_clear_drc_windows`` reads the 38 folders and ends ``PASS drc windows: 39 of 39 touched windows checked by 38 draws``. With the first 32 draws it exited 1 and listed window 12,3.
