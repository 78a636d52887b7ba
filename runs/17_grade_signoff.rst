1 GHz grade: sign-off
=====================

Run 17 is ``make grade_1g_signoff SIGNOFF_FLAGS=--record THREADS=8 CORES=8`` on the development build of commit ``e38e49b`` (run 15's flow with run 16's grid). It ended ``SIGNOFF PASS`` for ``signoff/pershore_fpc_1g.toml`` in 33 minutes, with 29 checks passing and ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable (the 15 figures were written to ``runs/signoff.csv``).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 467 s
   PASS  slack        36 of 36 items passed, 1144 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  clocks       16 of 16 items passed, 1914 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pershore_fpc_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` holds ports, pins, pin order and outline equal to release 1.0's routed DEF, and the three goals are the throughput (1998 values per kcycle against at least 1996), the chunk-end stall (39 cycles against at most 47) and the die area (27,755 um2). The bench's seven runs passed on the RTL and, in ``gatesim``, on the synthesized and final netlists, with 100% of lines and 99.8% of branches covered and the drawn mutants at 29 of 30 and 16 of 20 (the five survivors of release 1.0, argued in ``runs/09_mutants.rst``).

The project's own checks failed once, in the four-state run, which was given the grade's design file and looked for the RTL below ``build/1g``. The grade's configuration now hands it release 1.1's design file in the patched sources (commit ``76c311a``), and all six checks then passed on run 17's layout:

.. code-block:: text

   PASS  pershore_fpc_floorplan  utilization at the start of placement 53.4% (target 53%) core 205.04 x 128.25 um, aspect ratio 1.599
   PASS  pershore_fpc_insertion_delay  clk 313.5 gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk;reg_clk 60.7 u_regs.cross_wdata[6]$_DFFE_PP_/CLK; worst 313.5 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +121.8;lane 1 +145.2;
   PASS  pershore_fpc_slvt_share  1.69% SLVT (1521 of 89850 placed logic cells, limit 32%)
   PASS  pershore_fpc_scan_flush  16 chains, 20494 flops, lengths 1359/1359/1360/1359/1360/1359/1359/1360/1359/1360/1359/1359/1360/1359/1360/103, 2720 shifts at 10 ns
   PASS  pershore_fpc_xcheck  rtl 0 unknown in 1199 clk and 300 reg_clk checks; netlist 0 unknown in 1199 clk and 300 reg_clk checks
   project checks: 0 failed, 0 open

Against release 1.1
-------------------

=======================================  ==============================  ==============================
Figure                                   Run 13 (1.1, 800 MHz)           Run 17 (1 GHz grade)
=======================================  ==============================  ==============================
Setup at SS, func                        +88.0 ps (outlier counter)      +94.7 ps (histogram SRAM read to write data)
Setup at SS, shift                       +498.7 ps                       +437.0 ps
Hold at FF, func and shift               +6.2 ps                         +7.4 ps (lane 1 code table)
Output setup at SS, output hold at FF    +380.7 ps, +41.6 ps             +283.1 ps, +40.2 ps
Insertion delay at SS                    318.7 ps, lane 1 hist. SRAM     313.5 ps, same pin
Port register skew at SS (``clk``)       5.4 ps                          7.1 ps
Recursion slack at SS, lane 0 and 1      +303.6, +299.6 ps               +121.8, +145.2 ps
Power in the workload run at SS          40.75 mW                        50.41 mW
Static IR drop, VDD and VSS              1.49%, 1.54%                    1.57%, 1.56%
SLVT share of placed logic cells         1.67% (1,532 of 91,536)         1.69% (1,521 of 89,850)
Synthesized cells                        77,624                          77,294
Placed logic cells                       91,536                          89,850
Cell area                                14,355 um2                      14,230 um2
Wire length                              524,262 um                      516,206 um
Scan chains 0 to 14, chain 15            1359 or 1360, 1356 on 14; 103   1359 or 1360; 103
=======================================  ==============================  ==============================

The recursion and insertion figures come from the hand-off report (``runs/17_handoff_report.txt``), which uses the place-and-route tool's extraction. The worst setup path at SS now runs through a histogram SRAM, whose timing view is typical only, so that slack is an estimate. The outlier counter, release 1.1's worst path, is no longer among the worst (at least +94.7 ps). Output setup and hold count from the mean clock arrival at the port registers, which lie within 7.1 ps of it (G3).

The power rises by the clock ratio in the cells (26.75 to 32.91 mW) and by the scaled SRAM estimates (14 to 17.5 mW). Leakage is 1.94 mW against 1.95 mW, since the SLVT share barely moved. The workload run is 117.3 us at 1 GHz against 146.0 us at 800 MHz, with 5.91 uJ against 5.95 uJ of energy.

Not checked
-----------

- The sign-off DRC ran on 59 of the die's 294 windows. The draw took in one of run 16's four strap extensions as a shape but none of their V8 arrays (``runs/16_grade_power_grid.rst``).
- The SRAM timing views are typical only and the SRAM power is the specification's estimate, so the worst setup path, the power and the IR drop are estimates.
- The grade's views have not been tried in a top.
