Revision B: first placement with spare cells
============================================

Revision B's first layout is the grade's synthesized netlist and global placement (``build/1g``) with the spare stage after it, taken through scan stitching, detailed placement, the clock tree, routing and the ECO stage in ``build/1g_spares`` (``make grade_1g_spares_gds``, eight threads, the tree of commit ``39fb83e``). The stage's first try put every group in one row. The spare check then found 22 cells beyond 20 um of some kind, all in the channels between a lane's plane and histogram SRAMs at the die's north and south edges. The two groups whose grid points fall on the histogram SRAMs' hold room had gone 11.3 um away along the rows above and below, because a 9.83 um group does not fit the 4.7 um channel. Groups whose grid point is kept out now fold into up to three stacked rows, and all four such groups stand in the channels. The figures below are from that second try.

Spares
------

.. code-block:: text

   96 groups of 22 cells, 2112 cells, 254.7 um2, 9.828 um of row a group, 4 groups moved off kept-out grid points, farthest centre 11.641 um from its point
   group g04 column 4 row 0 grid point (79.049, 10.176) centre 11.641 um away in 3 rows, its grid point kept out
   group g05 column 5 row 0 grid point (96.136, 10.176) centre 5.338 um away in 3 rows, its grid point kept out
   group g88 column 4 row 7 grid point (79.049, 122.394) centre 11.641 um away in 3 rows, its grid point kept out
   group g89 column 5 row 7 grid point (96.136, 122.394) centre 5.338 um away in 3 rows, its grid point kept out

Each group holds 2 SDFHx1, 4 NAND2x1, 4 NOR2x1, 2 INVx1, 2 BUFx2, 2 AOI22x1, 2 OAI22x1, 2 XOR2x2, one TIELOx1 and one TIEHIx1, all LVT. The other 92 groups stand within one row and a few sites of their grid points.

The floorplan check reads the start of placement before the spares, as in the grade, and the utilization with the spares beside it (S3):

.. code-block:: text

   utilization at the start of placement 53.4% (target 53%)
   utilization with 2112 spare cells (254.7 um2) 54.4%
   core 205.04 x 128.25 um, aspect ratio 1.599
   chain lengths 0:1372 1:1372 2:1372 3:1372 4:1373 5:1372 6:1372 7:1372 8:1372 9:1373 10:1372 11:1372 12:1372 13:1372 14:1373 15:103
   853 passed, 0 failed, 0 open

The 192 spare flops joined the 15 core chains, 1,359 or 1,360 flops each in the grade, now 1,372 or 1,373 (S2). The register chain keeps its 103 flops.

The spare check on the detailed placement and on the routed layout passed all six of its parts. The farthest placed logic cell from a spare of some kind is 16.6 um away (the hold buffer ``hold13016`` at 104.7, 66.3 um, from a high tie), close to the 16.6 um that the grid gives. After the first try the worst had been 21.5 um.

.. code-block:: text

   PASS spare reach: 90217 placed logic cells, 0 beyond 20 um of a spare of some kind, worst 16.632 um (TIEHIx1_ASAP7_75t_L)
   PASS spare flops: 192 flops, CLK from clk through 7 to 7 buffers and inverters (0 inverters) onto 56 leaf nets, SE from scan_en through 2 to 13 buffers and inverters, 192 in the 16 whole chains of 16
   PASS spare places: 2112 spare cells in both layouts, 0 removed, 0 added, 0 moved, 0 turned, 0 of another master

Timing at placement
-------------------

Worst paths by group at SS with ideal clocks and placement parasitics, against the grade's first placement (run 15). The spares change nothing that matters at placement.

.. list-table::
   :header-rows: 1

   * - Group or path
     - Run 15 (ps)
     - Revision B (ps)
   * - ``clk`` (``u_builder.read_address[2]`` to ``u_builder.staged_data[5]``)
     - +71.9
     - +71.8
   * - Lane recursion, lane 0
     - +177.3
     - +177.4
   * - Lane recursion, lane 1
     - +171.2
     - +168.7
   * - Outlier counter, lane 0
     - +155.5
     - +155.3
   * - Outlier counter, lane 1
     - +142.0
     - +142.1
   * - Crossings (``set_max_delay``)
     - +415.6
     - +415.8
   * - ``reg_clk``
     - +2,161.2
     - +2,161.2
   * - Shift, worst
     - +415.6
     - +415.8
   * - Hold at placement
     - +3.3
     - +3.3

After detailed placement 83,394 logic cells are placed (81,270 in the grade, plus the 2,112 spares and 12 more port and repair buffers), 904 of them SLVT.

First route
-----------

The same run went on to the ECO stage with no change. The router ended with no violation and no overflow, and the congestion report lists 6 gcell edges over the adjusted capacity (8 in the grade's first route).

.. code-block:: text

   worst setup slack ss (ps)               104.1
   worst hold slack ff (ps)                  6.1
   INSERTION DELAY (ps, ss, limit 350)
     clk        327.3  gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk

Insertion rose by 13.8 ps on the grade's 313.5 ps. The 192 spare flops hang on 56 leaf nets of the tree, and the latest sink moved from lane 1's histogram SRAM to lane 0's.

Not checked here: sign-off of this layout, which run 20 covers.
