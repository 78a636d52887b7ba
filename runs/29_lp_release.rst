Low-power layout of release 1.1: release run
============================================

Run 29 is one ``make lp_signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=8`` from a clean clone of commit ``aca8ecf``, with the locked files beside the checkout, an empty ``build/`` folder and an empty ``HOME``. It built release 1.0 to its routed DEF (the pin table and the ``frozen`` reference), release 1.1's patched sources, the low-power sources and their synthesis, every stage of the low-power layout with its recovery stage, the GDS, the picture and the hand-off report, and then the sign-off and the project's checks. It took 43.2 minutes, with five DRC draws of run 30 running beside it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 623 s
   PASS  frozen       4 of 4 items passed, 488 s
   PASS  power        4 of 4 items passed, 1941 s
   PASS  drc          3 of 3 items passed, 2066 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pershore_fpc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  pershore_fpc_floorplan  utilization at the start of placement 53.4% (target 53%) core 205.04 x 128.25 um, aspect ratio 1.599
   PASS  pershore_fpc_insertion_delay  clk 303.8 gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk sinks 20401; reg_clk 66.3; worst 303.8 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +153.9;lane 1 +87.9;
   PASS  pershore_fpc_slvt_share  1.78% SLVT (1533 of 86108 placed logic cells, limit 32%; 97.06% RVT, 1.16% LVT, 1.78% SLVT)
   PASS  pershore_fpc_scan_flush  16 chains, 20494 flops, lengths 1359/1359/1360/.../1360/103, 2720 shifts at 10 ns
   PASS  pershore_fpc_xcheck  rtl 0 unknown in 1199 clk and 300 reg_clk checks; netlist 0 unknown in 1199 clk and 300 reg_clk checks
   project checks: 0 failed, 0 open

``record`` compared the 15 figures of run 28 with this run's and found each equal, among them 33.768 mW of power, +38.4 ps of setup and +6.2 ps of hold. The routed DEF has run 28's SHA-256, 92729a581aa4e045aba35c1b3e1fc128566a246825eba4671a541eaaf6d0a5ed, so the whole-die DRC of run 30, drawn on the development build, judges this layout.

Routed DEFs
-----------

After the release run, the same checkout ran ``make eco grade_1g_eco grade_1g_spares_eco outliers_repair drop_clear_final THREADS=4 CORES=4`` (7.1 minutes, release 1.0's stages already built). Every routed DEF has the SHA-256 recorded for it:

====================================================  ====================================================================
Routed DEF                                            SHA-256
====================================================  ====================================================================
Release 1.0, ``build/10_eco.def``                     ``23173a2910d0c3123bb37a55488466bc488af627544408d79b412421de105f8d``
Release 1.1, ``build/outliers/15_repair.def``         ``fed723b2f36173778e0032696e5fa78ed90f4db77e3d77fd8e6213a5fffcb22e``
Grade, ``build/1g/10_eco.def``                        ``20c877480ff30f2a8949842a2e76376313de71b1d19ddc13ac2c1e2b1a38dcf6``
Revision B, ``build/1g_spares/10_eco.def``            ``59c37fccf11907c2df169598a9f05a65dc12794fa1b5419d63d24ee4c2732df9``
Release 1.2, ``build/drop_clear/13_final.def``        ``263b54c81836f6222d3f69d9caebce8eba73f59209c26b0d93264b67f7108fe7``
Low-power layout, ``build/lp/10_eco.def``             ``92729a581aa4e045aba35c1b3e1fc128566a246825eba4671a541eaaf6d0a5ed``
====================================================  ====================================================================

The GDS is not compared by its SHA-256, because each stream writes the date into its cell records.

Views
-----

``make lp_views`` in the development build wrote the views from the routed database of run 28 and read them back:

.. code-block:: text

   FAIL  model clock_to_output clk worst 511.12 ps (m_axis_tvalid) in the model, 513.92 ps (m_axis_tvalid) in the block; 148 ports within 2.80 ps
   PASS  model clock_to_output reg_clk worst 293.80 ps (reg_rdata[2]) in the model, 293.81 ps (reg_rdata[2]) in the block; 34 ports within 0.25 ps
   PASS  model setup clk        worst 278.82 ps (m_axis_tready) in the model, 278.82 ps (m_axis_tready) in the block; 147 ports within 0.00 ps
   PASS  signoff def            the report judged this 10_eco.def
   PASS  signoff gds            the report judged this pershore_fpc.gds
   PASS  readback setup ss      38.2 ps from the views, 38.4 ps at sign-off
   PASS  readback hold ff       6.2 ps from the views, 6.2 ps at sign-off
   views: 14 passed, 1 failed

The one failing item is the SS model's clock-to-output arc of ``m_axis_tvalid``, as run 28 explains. It stays failed and is listed in the release notes and the integration notes, with the 3 ps the top must add. The other 147 outputs agree within 0.33 ps.

Not run
-------

- The views were not written again in the release checkout. They were written from run 28's database, whose DEF has the same SHA-256.
