1 GHz grade: first synthesis and placement
==========================================

The grade's first layout is release 1.1's patched RTL synthesized with ``clk`` at 1.0 ns and taken through the flow's own stages in ``build/1g`` (``make grade_1g_eco`` at commit ``777f85e``, eight threads). The floorplan is the 1.0 outline with the 387 signal pins copied from release 1.0's routed DEF, and every other setting is 1.0's.

Synthesis
---------

Synthesis at 1.0 ns builds a netlist of the same size as release 1.1's at 800 MHz. It spends the time on faster structures and a few more SLVT cells, not on area, so the outline's 2% of room for growth (G1) is not touched.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.25 ns
     - Grade at 1.0 ns
   * - Cells
     - 77,628
     - 77,298
   * - Registers
     - 20,504
     - 20,504
   * - Area, SRAMs included (um2)
     - 12,389.1
     - 12,384.2
   * - SLVT cells
     - 182 (0.23%)
     - 592 (0.77%)
   * - Worst slack, synthesis estimate (ps)
     - -58.2
     - -36.9 (lane 1 predictor, ``fetch_x[2]`` to ``sum_partial[26]``)

Synthesis estimates wires by fan-out and had also read release 1.1 as failing, which placed at +88.0 ps.

Placement
---------

The floorplan check at the start of placement reads the same outline and a little more area than 1.0:

.. code-block:: text

   utilization at the start of placement 53.4% (target 53%)
   core 205.04 x 128.25 um, aspect ratio 1.599
   chain lengths 0:1359 1:1359 2:1360 3:1359 4:1360 5:1359 6:1359 7:1360 8:1359 9:1360 10:1359 11:1359 12:1360 13:1359 14:1360 15:103
   851 passed, 0 failed, 0 open

After detailed placement, 81,270 logic cells are placed, 904 of them SLVT (1.11%). The worst paths by group at SS with ideal clocks and placement parasitics (``build/1g/reports/placed_func_setup.txt``):

.. list-table::
   :header-rows: 1

   * - Group or path
     - Slack (ps)
     - Path
   * - ``clk``
     - +71.9
     - ``u_builder.read_address[2]`` to ``u_builder.staged_data[5]``, the code builder's table read and its adder chain (875 ps)
   * - Lane recursion, lane 0
     - +177.3
     - to ``gen_lane[0].u_lane.u_quantizer.west_recon[16]``
   * - Lane recursion, lane 1
     - +171.2
     - to ``gen_lane[1].u_lane.u_quantizer.west_recon[27]``
   * - Outlier counter, lane 0
     - +155.5
     - to ``gen_lane[0].u_lane.outliers[27]``
   * - Outlier counter, lane 1
     - +142.0
     - ``outliers[0]`` to ``outliers[27]``, 799 ps through 26 cells
   * - Crossings (``set_max_delay``)
     - +415.6
     - ``u_regs.cross_addr[10]`` to ``u_regs.lane_blocks[12]``
   * - ``reg_clk``
     - +2,161.2
     - ``u_regs.reg_rdata[29]`` to its port
   * - Shift, worst
     - +415.6
     - the same crossing, with both clocks at 10 ns

The outlier counter is no longer the ripple carry of release 1.1 (about 1,125 ps there). Synthesis at 1.0 ns builds its incrementer from grouped AND and OR carry terms, 799 ps to the top bit, so G4 is met at the first placement with +142 ps.

First route
-----------

The same run went on through the clock tree, routing and the ECO stage without a change. The router ended with no violation and no overflow (8 gcell edges over the adjusted capacity with free tracks, as in 1.0).

.. code-block:: text

   worst setup slack ss (ps)                89.6
   worst hold slack ff (ps)                  7.4
   INSERTION DELAY (ps, ss, limit 350)
     clk        313.5  gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk
   RECURSION SLACK (ps, ss, setup, paths at gen_lane[N].u_lane.u_quantizer.west_recon*)
     lane 0    121.8  (32 registers)
     lane 1    138.9  (32 registers)

A partial sign-off of that layout (``signoff run signoff/pershore_fpc_1g.toml --only frozen,slack,clocks,electrical,sdc,exceptions,constrained``) passed all seven checks, with setup +94.7 ps at SS and hold +7.4 ps at FF, and ``frozen`` held ports, pins, pin order and outline equal to the 1.0 routed DEF. ``--only power,ir`` passed at 50.41 mW, with a static drop of 1.84% on VDD and 1.91% on VSS, both at the histogram SRAMs. That margin is taken up in ``runs/16_grade_power_grid.rst``.

Not checked here: the bench, gate simulation, equivalence, DRC and LVS of this layout, which the whole sign-off of run 17 covers.
