Revision B: sign-off
====================

Run 20 is ``make grade_1g_spares_signoff SIGNOFF_FLAGS=--record THREADS=8 CORES=8`` on the development build of commit ``39fb83e``, the layout of run 19. It ended ``SIGNOFF PASS`` for ``signoff/pershore_fpc_1g_spares.toml`` in 26 minutes, with 29 checks passing and ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable (the 15 figures were written to ``runs/signoff.csv``).

.. code-block:: text

   PASS  structure    7 of 7 items passed, 91 s
   PASS  frozen       4 of 4 items passed, 366 s
   PASS  slack        36 of 36 items passed, 615 s
   PASS  drc          3 of 3 items passed, 1361 s
   PASS  clocks       16 of 16 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 1474 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pershore_fpc_1g-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` holds ports, pins, pin order and outline equal to release 1.0's routed DEF. ``structure`` read the final netlist exported from the layout, spares included, and found no constant output, unread input or undriven net to list, so the configuration has no ``[[allow]]`` entry for the spares. The bench's seven runs passed on the RTL and, in ``gatesim``, on the grade's synthesized netlist and revision B's final netlist.

The project's checks, the spare check among them, passed on the same layout:

.. code-block:: text

   PASS  pershore_fpc_floorplan  utilization at the start of placement 53.4% (target 53%) utilization with 2112 spare cells (254.7 um2) 54.4% core 205.04 x 128.25 um, aspect ratio 1.599 853 passed, 0 failed, 0 open
   PASS  pershore_fpc_insertion_delay  clk 327.3 gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk sinks 20593;reg_clk 59.6 u_regs.port_addr[9]$_DFF_P_/CLK sinks 109; worst 327.3 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +124.2;lane 1 +145.6;
   PASS  pershore_fpc_slvt_share  1.71% SLVT (1585 of 92423 placed logic cells, limit 32%)
   PASS  pershore_fpc_scan_flush  16 chains, 20686 flops, lengths 1372/1372/1372/1372/1373/1372/1372/1372/1372/1373/1372/1372/1372/1372/1373/103, 2746 shifts at 10 ns
   PASS  pershore_fpc_xcheck  rtl 0 unknown in 1199 clk and 300 reg_clk checks; netlist 0 unknown in 1199 clk and 300 reg_clk checks
   PASS  pershore_fpc_spares  PASS spare check: 6 of 6 passed, 11.8 s
   project checks: 0 failed, 0 open

A query of the routed database (``10_eco.odb``) found the 1,920 spare gates and ties and the 96 low-tie nets ``dont_touch``, no spare flop ``dont_touch``, and all 2,112 spares FIRM, as the spare stage left them. The DEF that the spare check reads carries no ``dont_touch``, so the check itself does not see that attribute.

The insertion check's 20,593 ``clk`` sinks are the grade's 20,401 and the 192 spare flops (S1), and the scan flush shifted through all 20,686 chained flops (S2).

The new checks were seen to fail on bad inputs. ``make grade_1g_spares_check_broken`` runs the spare check on two broken copies of this routed DEF, and both failed where they must:

.. code-block:: text

   FAIL spare check: 3 of 6 passed, failed groups flops places, 15.3 s
   group_removed: the spare check fails at the groups, as it must
   FAIL spare check: 5 of 6 passed, failed ties, 16.9 s
   input_moved: the spare check fails at the ties, as it must

The first copy has group g40 taken out with its connections, the second has input B of ``spare_g53_nand2x1_3`` moved to g54's tie. The floorplan check's count with the spares failed when its pattern matched nothing (``--spares 'nothing_*'``) and when it matched far more than the spares (``--spares 'gen_lane*'``, 77.9%, outside the window).

Against the grade's first layout
--------------------------------

=======================================  ==============================  ====================================
Figure                                   Run 17 (grade)                  Run 20 (revision B)
=======================================  ==============================  ====================================
Setup at SS, func                        +94.7 ps (histogram SRAM)       +111.3 ps (lane 1 predictor sum)
Setup at SS, shift                       +437.0 ps                       +437.2 ps
Hold at FF, func and shift               +7.4 ps (lane 1 code table)     +7.4 ps (spare flop to next flop's SI)
Output setup at SS, output hold at FF    +283.1 ps, +40.2 ps             +283.5 ps, +35.9 ps
Insertion delay at SS, ``clk``           313.5 ps, lane 1 hist. rclk     327.3 ps, lane 0 hist. wclk
Insertion delay at FF, ``clk``           116.2 to 192.9 ps               122.9 to 205.2 ps
``clk`` sinks                            20,401                          20,593
Port register skew at SS (``clk``)       7.1 ps                          3.6 ps
Recursion slack at SS, lane 0 and 1      +121.8, +145.2 ps               +124.2, +145.6 ps
Power in the workload run at SS          50.41 mW                        50.94 mW
Static IR drop, VDD and VSS              1.57%, 1.56%                    1.57%, 1.56%
SLVT share of placed logic cells         1.69% (1,521 of 89,850)         1.71% (1,585 of 92,423)
Synthesized cells                        77,294                          77,294
Placed logic cells                       89,850                          92,423
Cell area                                14,230 um2                      14,528 um2
Wire length                              516,206 um                      520,272 um
Scan chains 0 to 14, chain 15            1359 or 1360; 103               1372 or 1373; 103
=======================================  ==============================  ====================================

The spares add 2,112 of the 2,573 more placed cells and 254.7 of the 298 um2. The rest is clock buffers for the 192 new sinks and a little more repair. Setup is 16.6 ps better, and the path through a histogram SRAM is no longer the worst. The worst hold path at FF is now a scan link from a spare flop, at the same +7.4 ps.

Power rose by 0.53 mW (1.0%), against about 0.22 mW estimated in the plan. The clock network draws 0.32 mW more (4.86 to 5.18 mW) and the sequential cells 0.20 mW more (10.76 to 10.96 mW), and leakage rose by 0.03 mW (1.940 to 1.968 mW). The estimate counted the spare flops' clock pins but not the tree buffers that drive them. The IR drop is unchanged to the reported digit: its worst points sit at the histogram SRAMs, whose estimated current sets them.

The insertion delay rose by 13.8 ps, to 22.7 ps below the 350 ps limit. The tree builder built the tree anew with the 192 more sinks (563 tree buffers against 541), and the latest pin moved from lane 1's histogram SRAM to lane 0's. Traced back from lane 0's histogram SRAM clock pin, that branch has one more buffer level below its clock gate than in the grade (nine cells from the port against eight), and its leaf net carries 50 loads against 40. The mean clock arrival at sign-off rose by 8 ps (209.9 to 217.9 ps at SS), so the whole tree is a little deeper, not only that branch.

Not checked
-----------

- The sign-off DRC ran on 59 of the die's 294 windows, and the others were not checked. It judged no marker; 63,963 markers lie in the 14 rules that stock blocks break too (63,496 in run 17).
- The SRAM timing views are typical only and the SRAM power is the specification's estimate, so the power and the IR drop are estimates.
- The spare gates carry no timing path, so nothing here says how fast a fix built from them will be. A metal-only fix must be timed on its own.
