1 GHz grade: release run and views
==================================

Run 18 is ``make grade_1g_signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=8`` from a clean checkout of commit ``d88db65``, with the locked files beside it and an empty build folder. That one make built release 1.0's routed DEF for the pin table, release 1.1's patched sources, the grade from synthesis to GDS, its picture and hand-off report, and then ran the whole sign-off and the project's checks. It took 39.6 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 488 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pershore_fpc_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  pershore_fpc_floorplan  utilization at the start of placement 53.4% (target 53%)
   PASS  pershore_fpc_insertion_delay  clk 313.5 gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk; worst 313.5 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +121.8;lane 1 +145.2;
   PASS  pershore_fpc_slvt_share  1.69% SLVT (1521 of 89850 placed logic cells, limit 32%)
   PASS  pershore_fpc_scan_flush  16 chains, 20494 flops, 2720 shifts at 10 ns
   PASS  pershore_fpc_xcheck  rtl 0 unknown in 1199 clk and 300 reg_clk checks; netlist 0 unknown in 1199 clk and 300 reg_clk checks
   project checks: 0 failed, 0 open

``--release`` held the run to the release bars, compared the locked files with the project's copies and compared 17 figures with run 17's record in ``runs/signoff.csv``. The figures are run 17's: setup +94.7 ps at SS, hold +7.4 ps at FF, 50.41 mW, a static drop of 1.57% on VDD and 1.56% on VSS.

Rebuilt layouts
---------------

The same checkout then ran ``make outliers_repair``, which builds release 1.1's ECO on release 1.0's routed database. Each routed DEF has the SHA-256 recorded before the grade's work began, on a clean checkout of ``f9acb21``:

.. code-block:: text

   23173a2910d0c3123bb37a55488466bc488af627544408d79b412421de105f8d  build/10_eco.def
   fed723b2f36173778e0032696e5fa78ed90f4db77e3d77fd8e6213a5fffcb22e  build/outliers/15_repair.def
   20c877480ff30f2a8949842a2e76376313de71b1d19ddc13ac2c1e2b1a38dcf6  build/1g/10_eco.def

The first two are the 1.0 and 1.1 layouts of runs 11, 13 and 14, so the grade's changes to the constraints, the floorplan and the power stage leave them as they were. The third is the grade's layout, bit for bit the one that run 17 signed off on the development build.

Constraints of releases 1.0 and 1.1
-----------------------------------

The constraints now read the core period, its uncertainty and the crossing bound from ``constraints/grade.tcl``. On the same checkout, ``signoff run --only sdc,exceptions,constrained`` of ``signoff/pershore_fpc.toml`` (on the 1.0 layout) and of ``signoff/pershore_fpc_outliers.toml`` (on the 1.1 layout), each with its own ``--out``, passed all three checks. Both read ``clk`` at 1.25 ns with 37.5 ps of setup uncertainty, and their figures equal the recorded ones of runs 11 and 13:

.. code-block:: text

   pershore_fpc           timed_endpoints=82674 exceptions=16 excepted_endpoints=476 max_delays_ns=1.25
   pershore_fpc-outliers  timed_endpoints=82898 exceptions=16 excepted_endpoints=476 max_delays_ns=1.25

Views
-----

``make grade_1g_views`` on the same build wrote the grade's views into ``build/1g/views/`` (GDS, LEF, the netlists, SPEF at SS and FF, Liberty at SS and FF, and the SDC of both modes) and read them back against run 18's report:

.. code-block:: text

   PASS  lef pins               387 ports on their edges and layers
   PASS  lef supplies           VDD and VSS on M9
   PASS  lef size               LEF 209.358 x 132.57 um, DEF die 209.358 x 132.57 um
   PASS  model clock_to_output clk worst 391.95 ps (scan_out[1]) in the model, 392.20 ps (scan_out[1]) in the block
   PASS  model setup clk        worst 36.11 ps (s_axis_tdata[81]) in the model, 36.11 ps (s_axis_tdata[81]) in the block
   PASS  readback setup ss      94.7 ps from the views, 94.7 ps at sign-off
   PASS  readback hold ff       7.4 ps from the views, 7.4 ps at sign-off
   views: 15 passed, 0 failed

Each corner's model was written in a session of its own. The models' clock-to-output arcs carry no derate, as for releases 1.0 and 1.1.

Not checked
-----------

- The sign-off DRC sampled 59 of the 294 windows, the same draw as run 17. Three more draws (``--only drc --seed 1``, ``2`` and ``3``, each with its own ``--out``) passed, and none of the four draws took in the V8 arrays of run 16's strap extensions.
- The views have not been tried in a top.
- Release 1.0's whole sign-off (``make signoff``) and release 1.1's (``make outliers_signoff``) were not run again. Their routed DEFs are bit for bit those that runs 11, 13 and 14 signed off.
