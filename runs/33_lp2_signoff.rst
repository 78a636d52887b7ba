Second low-power layout of release 1.1: sign-off
================================================

Run 33 is ``make lp2_signoff SIGNOFF_FLAGS=--record THREADS=8 CORES=8`` on the development build of commit ``c643e36``. It ended ``SIGNOFF PASS`` for ``signoff/pershore_fpc_lp2.toml`` in 33 minutes, with 29 checks passing and ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable, and every project check and the idle power check passed. The 15 figures were written to ``runs/signoff.csv``. The routed DEF ``build/lp2/10_eco.def`` has SHA-256 62042ba161443acd3ff4d23386349cf32c216ae74ea74aff1ab1cc491e37a34a and the GDS b78494d1dcc59577baf1eced040b1f2cac9e990ecf26fe2c529daadb12365f1b.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 478 s
   PASS  power        4 of 4 items passed, 1349 s
   PASS  gatesim      14 of 14 items passed, 1726 s
   PASS  drc          3 of 3 items passed, 1726 s
   PASS  ir           2 of 2 items passed, 1797 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_values_per_kcycle=1998 bench_chunk_stall_cycles=39 synth_cells=77187 die_area_um2=27755 core_area_um2=26296 cell_area_um2=14085 wire_length_um=5.0758e+05 power_mw=33.325 period_ns=1.25 setup_slack_ns=0.054192 hold_slack_ns=0.009197 timed_endpoints=83114 exceptions=16 excepted_endpoints=476 max_delays_ns=1.25
   SIGNOFF PASS pershore_fpc_lp2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  pershore_fpc_floorplan  utilization at the start of placement 53.4% (target 53%) core 205.04 x 128.25 um, aspect ratio 1.599
   PASS  pershore_fpc_insertion_delay  clk 335.6 gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk sinks 20401;reg_clk 66.2 ...; worst 335.6 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +90.9;lane 1 +96.4;
   PASS  pershore_fpc_slvt_share: 2.01% SLVT (1776 of 88213 placed logic cells, limit 32%; ... 96.65% RVT, 1.33% LVT, 2.01% SLVT)
   PASS  pershore_fpc_scan_flush: 16 chains, 20494 flops, lengths 1359/1359/1360/.../1360/103, 2720 shifts at 10 ns
   PASS  pershore_fpc_xcheck: rtl 0 unknown in 1199 clk and 300 reg_clk checks; netlist 0 unknown in 1199 clk and 300 reg_clk checks
   PASS  pershore_fpc_port_paths: 182 of 182 outputs QN -> INVx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL -> port
   project checks: 0 failed, 0 open
   PASS pershore_fpc_idle_power: idle 1.823 mW without the SRAM estimates, limit 2.2 mW (SRAM models 0.518, sequential 0.412, clock network 0.668, combinational 0.224, leakage 1.205; 15.823 mW with the estimates)

The layout
----------

The second low-power layout is the first one's RTL with ``eco/lp2_rtl.patch`` and the bench case of ``eco/lp2_bench.patch``, synthesized and laid out with the first layout's settings and the fixed output paths (``flow/lp2.mk``, ``flow/lp2_settings.tcl``). Synthesis gave 77,187 cells, and placement 88,213 logic cells against the first layout's 86,108. The four port gates and the 104 fine gates are wrapper instances with ``test_mode`` on their test enable, 117 gates in all, and the clock structure check (``make lp2_gate_structure``) finds 7,706 of 7,706 gated flops on their own gate and every fine gate on its lane gate. ``frozen`` holds the ports, pins, pin order and outline equal to release 1.0's routed DEF.

Each of the 182 outputs is driven from its flop's QN through one ``INVx2`` LVT and one ``BUFx3`` SLVT, both dont_touch from detailed placement on. The rule adds an inversion to the 16 scan outputs, so chains 2, 4, 7, 9, 12 and 14 now invert from ``scan_in`` to ``scan_out`` and the rest do not. The recovery stage kept 882 clock network cells and 2,178 cells on SRAM paths, and swapped 659 of 1,777 LVT and SLVT data cells with a twin to RVT, which took the flow's worst setup from +138.6 to +43.5 ps.

Power
-----

The workload figures are the sign-off's own power check at SS with the specification's SRAM estimates, split by ``scripts/power_table.py`` (release 1.1 from run 27, the first layout from run 28). The idle figures are the project's own power run on each routed layout with the idle bench (``make lp_power_outliers lp_power_routed lp2_idle_check``), without the 14 mW of estimates, which assume full activity.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1, workload
     - First low-power, workload
     - Second low-power, workload
     - Release 1.1, idle
     - First low-power, idle
     - Second low-power, idle
   * - SRAM estimates
     - 14.000
     - 14.000
     - 14.000
     - apart
     - apart
     - apart
   * - SRAM models
     - 11.474
     - 11.468
     - 11.465
     - 0.518
     - 0.518
     - 0.518
   * - Sequential cells
     - 8.702
     - 3.742
     - 3.406
     - 1.385
     - 0.815
     - 0.412
   * - Clock network
     - 3.859
     - 2.817
     - 2.629
     - 0.804
     - 1.426
     - 0.668
   * - Combinational cells
     - 2.714
     - 1.740
     - 1.826
     - 0.949
     - 0.196
     - 0.224
   * - Total
     - 40.748
     - 33.768
     - 33.325
     - 3.656
     - 2.955
     - 1.823

By unit, in the same runs (the predictors and histograms with their SRAMs and, on the workload, their estimates):

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 1.1, workload
     - First, workload
     - Second, workload
     - 1.1, idle
     - First, idle
     - Second, idle
   * - lane 0 predictor
     - 8.342
     - 7.640
     - 7.629
     - 0.233
     - 0.208
     - 0.173
   * - lane 0 histogram
     - 5.972
     - 5.934
     - 5.934
     - 0.144
     - 0.132
     - 0.135
   * - clock tree
     - 3.846
     - 2.614
     - 2.421
     - 0.797
     - 1.275
     - 0.613
   * - lane 0 fifo
     - 1.199
     - 0.144
     - 0.155
     - 0.089
     - 0.024
     - 0.019
   * - lane 0 packer
     - 0.955
     - 0.372
     - 0.374
     - 0.094
     - 0.018
     - 0.015
   * - code builder
     - 0.563
     - 0.285
     - 0.285
     - 0.563
     - 0.249
     - 0.243
   * - axis in
     - 0.435
     - 0.353
     - 0.227
     - 0.267
     - 0.223
     - 0.027
   * - axis out
     - 0.370
     - 0.309
     - 0.135
     - 0.276
     - 0.228
     - 0.030

Lane 1's units are within 0.02 mW of lane 0's in every column. Idle, the clock tree falls from 1.275 to 0.613 mW, because each lane's whole branch now stops at its lane gate, and the stream units from 0.45 to 0.06 mW, because their data registers load only when they take a value. On the workload the port gates save 0.30 mW in the stream units, and the clock tree 0.19 mW more than in the first layout. The first low-power layout's and release 1.1's workload columns are copied from run 28's tables.

Timing
------

.. list-table::
   :header-rows: 1

   * - Path (sign-off, run 33)
     - Slack
     - From, to
   * - setup, func, SS
     - +54.2 ps
     - lane 0 predictor ``sum_x[1]`` to ``prediction[33]``
   * - hold, func, FF
     - +9.2 ps
     - ``reg_wdata[4]`` to ``u_regs.port_wdata[4]``
   * - output setup, func, SS
     - +466.3 ps
     - ``m_axis_tdata[127]``
   * - output hold, func, FF
     - +46.7 ps
     - ``u_regs.core_rdata[29]`` to ``scan_out[8]``
   * - setup, shift, SS
     - +534.9 ps
     - ``u_regs.cross_addr[4]`` to ``u_regs.core_rdata[0]``
   * - hold, shift, FF
     - +9.2 ps
     - as in func
   * - setup, func, FF, worst input
     - +405.6 ps
     - ``m_axis_tready`` to ``u_axis_out.m_axis_tdata[125]``

Setup at SS is +54.2 ps against the first layout's +38.4 ps and hold at FF +9.2 ps against +6.2 ps. The output ports gained 122 ps of setup (466.3 against 344 ps), since the fixed LVT inverter and SLVT buffer replace chains of RVT repair inverters. ``s_axis_tvalid`` now reaches the head and skid gates' enables, with +363.8 and +461.5 ps at SS in a session on the routed layout with the hand-off extraction, and ``m_axis_tready`` the output and spare gates', with +361.0 and +395.8 ps. The worst path from ``m_axis_tready`` still ends at the output data registers' D pins, at +168.4 ps.

Insertion delay at SS runs from 196.4 ps at ``u_axis_in.s_axis_tready`` to 335.6 ps at lane 1's histogram SRAM ``rclk`` (limit 350 ps), and at FF from 124.4 to 208.1 ps. The first layout's range at SS was 172.1 to 303.8 ps. The gated flops have their own ranges (``make lp2_gated_insertion``):

.. code-block:: text

   corner ss
   fifo_entries    3072  earliest  202.4  latest  251.2  gen_lane[1].u_lane.u_fifo.g_entry[6].beat[98]$_DFFE_PP_/CLK
   row_words       2048  earliest  197.5  latest  253.8  gen_lane[0].u_lane.u_predictor.g_row_top[0].word[20]$_DFFE_PP_/CLK
   packer_entries  2064  earliest  202.3  latest  256.0  gen_lane[1].u_lane.u_packer.g_entry[3].entry_data[16]$_DFFE_PP_/CLK
   head             131  earliest  196.5  latest  245.3  u_axis_in.head_data[112]$_DFFE_PP_/CLK
   output           131  earliest  211.9  latest  253.7  u_axis_out.m_axis_tdata[101]$_DFFE_PP_/CLK
   corner ff
   fifo_entries    3072  earliest  133.1  latest  164.7  gen_lane[1].u_lane.u_fifo.g_entry[6].beat[98]$_DFFE_PP_/CLK
   packer_entries  2064  earliest  133.2  latest  167.0  gen_lane[1].u_lane.u_packer.g_entry[3].entry_data[16]$_DFFE_PP_/CLK

The fine-gated flops behind two gates stay 80 ps under the latest sink, which is an SRAM clock pin. Port register skew is 14.8 ps at SS (limit 62.5 ps) and clock slew at TT 34.4 ps (limit 60 ps). Static IR drop is 1.49% on VDD and 1.54% on VSS.

Recursion
---------

The lanes' recursion slack at SS is +90.9 ps in lane 0 and +96.4 ps in lane 1, against +153.9 and +87.9 ps in the first layout. In both layouts the recovery stage sets the figure. At global route the first layout's lane 1 loop (``west_recon[22]`` to ``west_recon[19]``) had +286.0 ps, because its cells came out of synthesis and repair as LVT and SLVT (``AND3x2``, ``INVx2``, ``OR3x4`` and ``NAND2x2`` SLVT among them), and recovery swapped them to RVT until each swapped cell kept its 25 ps, which left +87.9 ps. Lane 0's loop was RVT from synthesis on, at +153.9 ps before and after recovery, so recovery had nothing to swap there. The RVT path of lane 1 is also slower than lane 0's because its ``NAND2x2`` drives the select net to all 32 ``west_recon`` bits without the buffer that repair put on lane 0's. In the second layout both lanes' loops came out of routing with LVT and SLVT cells, at +189.6 and +146.0 ps, and recovery took both down.

Views
-----

``make lp2_views`` wrote the views from the routed database, and their check passes every item, with the model lookup corrected as run 31 describes:

.. code-block:: text

   PASS  model clock_to_output clk worst 449.40 ps (scan_out[14]) in the model, 449.35 ps (scan_out[14]) in the block; 148 ports within 0.15 ps
   PASS  model clock_to_output reg_clk worst 261.62 ps (reg_rdata[18]) in the model, 261.56 ps (reg_rdata[18]) in the block; 34 ports within 0.15 ps
   PASS  readback setup ss      53.1 ps from the views, 54.2 ps at sign-off
   PASS  readback hold ff       9.3 ps from the views, 9.2 ps at sign-off
   views: 15 passed, 0 failed

With every output on the same two cells, the clock-to-output arcs agree within 0.15 ps, against 0.35 ps on the first layout.

Function
--------

- ``bench`` passed release 1.1's seven runs with the added case (a core reset under output back-pressure, ``m_axis_tdata``, ``m_axis_tdest`` and ``m_axis_tlast`` checked for zero while ``m_axis_tvalid`` is low), and ``gatesim`` passed all seven on the synthesized and final netlists from seeds 1 to 3 and all ones.
- ``coverage`` read 100% of lines and 98.2% of branches. The eight branches not taken include the load-enable else branches of the head, skid and output registers under their gates, which only ``test_mode`` reaches.
- ``mutants`` caught 29 of 30 (two more proved equivalent) and 17 of 20 in control, as for the first layout.
- ``make lp2_rtl_equivalence`` decided all 18 proofs equivalent (``formal/README.md``), and ``make lp2_rtl_equivalence_broken`` found both broken copies not equivalent.
- ``make lp2_gate_check`` passed 14 of 14 runs and ``make lp2_mutants`` caught 47 of 47 hand-made mutants. Two more, the skid enable without ``!skid_valid`` and the output enable without ``spare_valid``, survive by design, and ``make lp2_equivalent_mutants`` proved each equal to the unmutated stream unit, outputs and gate enables, with ``test_mode`` free and held at 0 (``formal/README.md``).

New checks seen to fail
-----------------------

- The idle power check (``make lp2_idle_check``, ``scripts/idle_power_check.py``) failed on the first low-power layout's routed idle run at 2.955 mW, with ``LP2_IDLE_LIMIT_MW=1.5`` on this layout, on a missing layout, and on a missing, truncated or unparsable summary.
- The port-path check (``scripts/check_port_paths.py``) failed on all 182 outputs of the first low-power layout and of release 1.1, and on three edited copies of this layout's netlist with one port each broken: an ``INVx1`` RVT in place of the inverter, an extra buffer before the output buffer, and a second load on an inverter's net.
- The clock structure check (``scripts/gate_structure.py``) failed on the synthesized mutant with the output registers on the free clock, and on hand-edited netlists with a FIFO entry flop or a fine gate moved to another clock, a register renamed away, and a truncated, empty or missing file.
- The gated insertion report (``make lp2_gated_insertion``) stops with an error on a group that matches no flop.

Not run or unchecked
--------------------

- The whole-die DRC is run 35. The sign-off's own ``drc`` drew 59 of the 294 windows.
- The equivalence job composes its proofs by a written argument, and holds only for runs that start with a core reset (``formal/README.md``).
- The lane lever's workload cost (run 32) was read from the tables, not traced.
- No view was tried in a top, and shift mode is not read back from the models.
