Second low-power layout: levers before routing
==============================================

Run 32 judges the second low-power layout's two levers with the project's own power run (``flow/power_run.mk``) on the workload and on the idle bench (``power/idle_tb.sv``), before any routing. It ran on the development build of commit ``15920e3``. The base is the first low-power layout (``build/lp``), ``lanes`` is the first layout's RTL with only the lane files of ``eco/lp2_rtl.patch`` (fine gates behind the lane gate), ``ports`` the same with only the port files (gates on the port data registers), and ``both`` is the second layout itself (``build/lp2``). The two trials and the second layout use ``flow/lp2_settings.tcl``, so they carry the fixed output paths. All four runs play release 1.1's bench from the first layout's sources, so the workload is the same.

- ``make lp2_levers`` and ``make -j 2 lp2_power_levers`` place the trials and read each layout at placement (8 min 35 s).
- ``make lp2_levers_tree`` and ``make -j 2 lp2_power_tree`` build each trial's clock tree and read each layout after the tree, with wires estimated from placement.

Figures are mW, each group with its own leakage. "Measured" is the cells and SRAM models, and the specification's 14 mW of SRAM estimates come on top.

At placement
------------

.. list-table::
   :header-rows: 1

   * - Bench, trial
     - SRAM models
     - Sequential
     - Clock network
     - Combinational
     - Measured
     - Change
   * - workload, base
     - 11.472
     - 3.871
     - 0.580
     - 1.750
     - 17.673
     - 0
   * - workload, lanes
     - 11.469
     - 3.862
     - 0.635
     - 1.824
     - 17.790
     - +0.117
   * - workload, ports
     - 11.487
     - 3.532
     - 0.598
     - 1.749
     - 17.365
     - -0.308
   * - workload, both
     - 11.467
     - 3.524
     - 0.653
     - 1.794
     - 17.438
     - -0.235
   * - idle, base
     - 0.518
     - 0.841
     - 0.073
     - 0.203
     - 1.635
     - 0
   * - idle, lanes
     - 0.518
     - 0.841
     - 0.025
     - 0.237
     - 1.621
     - -0.014
   * - idle, ports
     - 0.518
     - 0.425
     - 0.075
     - 0.213
     - 1.232
     - -0.403
   * - idle, both
     - 0.518
     - 0.425
     - 0.028
     - 0.200
     - 1.170
     - -0.464

The base reproduces run 27's 31.673 mW with the estimates. At placement the port gates give the whole idle saving, since the sequential cells halve (axis in 0.230 to 0.025 mW, axis out 0.235 to 0.029 mW). The lane lever hardly shows, because placement has no clock tree and the trunk buffers that feed the fine gates in the first layout do not exist yet.

After the clock tree
--------------------

.. list-table::
   :header-rows: 1

   * - Bench, trial
     - SRAM models
     - Sequential
     - Clock network
     - Combinational
     - Measured
     - Change
   * - workload, base
     - 11.472
     - 3.764
     - 2.909
     - 1.853
     - 19.997
     - 0
   * - workload, lanes
     - 11.469
     - 3.759
     - 3.142
     - 1.936
     - 20.307
     - +0.310
   * - workload, ports
     - 11.487
     - 3.432
     - 2.678
     - 1.865
     - 19.463
     - -0.534
   * - workload, both
     - 11.467
     - 3.422
     - 2.711
     - 1.912
     - 19.512
     - -0.485
   * - idle, base
     - 0.518
     - 0.815
     - 1.456
     - 0.205
     - 2.995
     - 0
   * - idle, lanes
     - 0.518
     - 0.811
     - 0.935
     - 0.232
     - 2.495
     - -0.499
   * - idle, ports
     - 0.518
     - 0.414
     - 1.232
     - 0.216
     - 2.379
     - -0.615
   * - idle, both
     - 0.518
     - 0.412
     - 0.683
     - 0.208
     - 1.821
     - -1.174

With the tree in, the levers add up. Idle, the lane lever takes 0.52 mW off the clock network, as the plan reckoned (about 0.48 mW), and the port gates take 0.40 mW off the sequential cells and 0.22 mW off the clock network, whose leaf buffers under the port registers now stop too. Together they give 1.821 mW, under the 2.2 mW limit.

On the workload the lane lever costs 0.31 mW, 0.23 mW of it in the clock network. The lanes run for most of the workload, so the first layout's fine gates saw few idle edges, and moving them under the lane gate deepens each lane's branch: the latest sink rose from 318.8 to 333.4 ps in the trial's tree, and the tree builder has 16 more clock buffers (767 against 752) to balance the rest of the lane against the flops that now sit behind two gates. That reading was not tested further. The port gates save 0.53 mW on the workload as well, so both levers together still come to 0.49 mW below the first layout.

Not run or unchecked
--------------------

- The runs are at placement and after the tree with estimated wires. The routed figures are run 33's.
- The lane lever's workload cost was read from the group and unit tables and the tree's buffer count, not traced buffer by buffer.
- The trials were not routed.
