Second low-power layout of release 1.1: release run
===================================================

Run 34 is one ``make lp2_signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=8`` from a clean clone of commit ``624b0fc``, with the locked files beside the checkout, an empty ``build/`` folder and an empty ``HOME``. It built release 1.0 to its routed DEF (the pin table and the ``frozen`` reference), release 1.1's and the first low-power layout's patched sources, the second low-power sources and their synthesis, every stage of the second layout with its fixed output paths and its recovery stage, the GDS, the picture and the hand-off report, and then the sign-off, the project's checks and the idle power check. It took 42.0 minutes, with two to four DRC draws of run 35 running beside it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  frozen       4 of 4 items passed, 471 s
   PASS  power        4 of 4 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 1917 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pershore_fpc_lp2: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  pershore_fpc_floorplan  utilization at the start of placement 53.4% (target 53%) core 205.04 x 128.25 um, aspect ratio 1.599
   PASS  pershore_fpc_insertion_delay  clk 335.6 gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk sinks 20401; reg_clk 66.2; worst 335.6 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +90.9;lane 1 +96.4;
   PASS  pershore_fpc_slvt_share  2.01% SLVT (1776 of 88213 placed logic cells, limit 32%; 96.65% RVT, 1.33% LVT, 2.01% SLVT)
   PASS  pershore_fpc_scan_flush  16 chains, 20494 flops, lengths 1359/1359/1360/.../1360/103, 2720 shifts at 10 ns
   PASS  pershore_fpc_xcheck  rtl 0 unknown in 1199 clk and 300 reg_clk checks; netlist 0 unknown in 1199 clk and 300 reg_clk checks
   PASS  pershore_fpc_port_paths  182 of 182 outputs QN -> INVx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL -> port
   project checks: 0 failed, 0 open
   PASS pershore_fpc_idle_power: idle 1.823 mW without the SRAM estimates, limit 2.2 mW

``record`` compared the 15 figures of run 33 with this run's and found each equal, among them 33.325 mW of power, +54.2 ps of setup and +9.2 ps of hold. The routed DEF has run 33's SHA-256, 62042ba161443acd3ff4d23386349cf32c216ae74ea74aff1ab1cc491e37a34a, so the whole-die DRC of run 35, drawn on the development build, judges this layout.

Routed DEFs
-----------

After the release run, the same checkout ran ``make eco grade_1g_eco grade_1g_spares_eco outliers_repair drop_clear_final lp_eco THREADS=4 CORES=4`` (9.2 minutes, release 1.0's stages already built). Every routed DEF has the SHA-256 recorded for it:

=====================================================  ====================================================================
Routed DEF                                             SHA-256
=====================================================  ====================================================================
Release 1.0, ``build/10_eco.def``                      ``23173a2910d0c3123bb37a55488466bc488af627544408d79b412421de105f8d``
Release 1.1, ``build/outliers/15_repair.def``          ``fed723b2f36173778e0032696e5fa78ed90f4db77e3d77fd8e6213a5fffcb22e``
Grade, ``build/1g/10_eco.def``                         ``20c877480ff30f2a8949842a2e76376313de71b1d19ddc13ac2c1e2b1a38dcf6``
Revision B, ``build/1g_spares/10_eco.def``             ``59c37fccf11907c2df169598a9f05a65dc12794fa1b5419d63d24ee4c2732df9``
Release 1.2, ``build/drop_clear/13_final.def``         ``263b54c81836f6222d3f69d9caebce8eba73f59209c26b0d93264b67f7108fe7``
First low-power layout, ``build/lp/10_eco.def``        ``92729a581aa4e045aba35c1b3e1fc128566a246825eba4671a541eaaf6d0a5ed``
Second low-power layout, ``build/lp2/10_eco.def``      ``62042ba161443acd3ff4d23386349cf32c216ae74ea74aff1ab1cc491e37a34a``
=====================================================  ====================================================================

The change to the detailed placement script (the output paths, which only the second layout's settings switch on) and to the floorplan check left every earlier layout bit for bit as recorded.

Not run or unchecked
--------------------

- The views were not written again from this checkout. ``make lp2_views`` ran on the development build of run 33, whose DEF has this run's SHA-256. The two GDS files have the same size and differ in 1,260 bytes, at the dates that a GDS stream writes into its library and cell headers.
- The release run's own ``drc`` drew 59 of the 294 windows. The whole die is run 35.
- The same checkout then wrote release 1.2's views again (``make drop_clear_views``) to read them with the corrected views check of run 31. The model items pass, with the 148 ``clk`` outputs within 0.23 ps and the 34 ``reg_clk`` outputs within 0.14 ps, and the item that reads the sign-off report fails, because that checkout ran no sign-off of release 1.2.
