Revision B: release run
=======================

Run 21 is one ``make grade_1g_spares_signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=8`` from a clean clone of commit ``8c35f6a``, with the locked files beside the checkout and an empty ``build/`` folder. It built release 1.0 to its routed DEF (for the pin table), release 1.1's patched sources, the grade's synthesis and global placement, and revision B from its spare stage to the GDS, the picture and the hand-off report, then ran the sign-off and the project's checks. It took 32.2 minutes in all.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 346 s
   PASS  slack        36 of 36 items passed, 485 s
   PASS  drc          3 of 3 items passed, 1470 s
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pershore_fpc_1g-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  pershore_fpc_floorplan  utilization at the start of placement 53.4% (target 53%) utilization with 2112 spare cells (254.7 um2) 54.4% ...
   PASS  pershore_fpc_insertion_delay  clk 327.3 gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk sinks 20593;reg_clk 59.6 ... worst 327.3 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +124.2;lane 1 +145.6;
   PASS  pershore_fpc_slvt_share  1.71% SLVT (1585 of 92423 placed logic cells, limit 32%)
   PASS  pershore_fpc_scan_flush  16 chains, 20686 flops, lengths 1372/1372/1372/1372/1373/1372/1372/1372/1372/1373/1372/1372/1372/1372/1373/103
   PASS  pershore_fpc_xcheck  rtl 0 unknown in 1199 clk and 300 reg_clk checks; netlist 0 unknown in 1199 clk and 300 reg_clk checks
   PASS  pershore_fpc_spares  PASS spare check: 6 of 6 passed, 15.0 s
   project checks: 0 failed, 0 open

The lock passed, and ``record`` compared all 15 figures of run 20 with this run's, each equal. The routed DEF of revision B is the one that run 20 judged, bit for bit.

Released layouts
----------------

After the release run, the same checkout ran ``make grade_1g_eco`` and ``make outliers_repair`` (2.6 minutes). Every routed DEF has the SHA-256 recorded for it:

=============================================  ====================================================================
Routed DEF                                     SHA-256
=============================================  ====================================================================
Release 1.0, ``build/10_eco.def``              ``23173a2910d0c3123bb37a55488466bc488af627544408d79b412421de105f8d``
Release 1.1, ``build/outliers/15_repair.def``  ``fed723b2f36173778e0032696e5fa78ed90f4db77e3d77fd8e6213a5fffcb22e``
Grade, ``build/1g/10_eco.def``                 ``20c877480ff30f2a8949842a2e76376313de71b1d19ddc13ac2c1e2b1a38dcf6``
Revision B, ``build/1g_spares/10_eco.def``     ``59c37fccf11907c2df169598a9f05a65dc12794fa1b5419d63d24ee4c2732df9``
=============================================  ====================================================================

The first three are the values that run 18 recorded, and the fourth equals the development build of run 20.

Views
-----

``make grade_1g_spares_views`` in the same checkout wrote the GDS link, the LEF, the Liberty models at SS and FF (each written in a session of its own corner), both netlists, the SPEF at both corners, the SDC of both modes and the table of spare cells, and the read-back check passed all 15 items:

.. code-block:: text

   PASS  model clock_to_output clk worst 404.55 ps (scan_out[1]) in the model, 404.78 ps (scan_out[1]) in the block; 148 ports within 0.31 ps
   PASS  readback setup ss      111.1 ps from the views, 111.3 ps at sign-off
   PASS  readback hold ff       7.3 ps from the views, 7.4 ps at sign-off
   views: 15 passed, 0 failed

The FF model's worst ``scan_out[1]`` clock-to-output arc is 298.4 ps against 515.6 ps in the SS model, so the fast view carries the fast corner's delays. The spare table (2,112 rows) is the same as the development build's.

Not checked
-----------

- The sign-off DRC ran on 59 of the die's 294 windows; the others were not checked.
- The views have not been tried in a top. Shift mode is not read back from the models.
- The spare gates carry no timing path, and no metal-only fix has been tried on this database.
