Release 1.1: release run and views
==================================

Run 14 is ``make outliers_signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=8`` from a clean
checkout of commit ``fda3087``, with the locked files beside it and an empty build folder. It is
the one make of the ECO that the release rests on: the 1.0 flow to its ``10_eco`` stage, the
patched sources and their synthesis, the five ECO stages, the GDS, the pictures, the hand-off
report, the sign-off under the release bars and the project's checks on the ECO layout, in
34 min 24 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 396 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pershore_fpc-outliers: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  pershore_fpc_insertion_delay  clk 318.7 gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk;reg_clk 71.1 u_regs.reg_rdata[19]$_DFFE_PP_/CLK; worst 318.7 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +303.6;lane 1 +299.6;
   PASS  pershore_fpc_scan_flush: 16 chains, 20494 flops, lengths 1359/1360/1360/1359/1360/1360/1359/1360/1360/1359/1360/1360/1359/1360/1356/103, 2720 shifts at 10 ns, 3 s
   project checks: 0 failed, 0 open

The lock compared all 20 locked files and the pending list, and ``record`` compared the run's
figures with run 13's in ``runs/signoff.csv``. Every figure equals run 13's, since the ECO
stages repeat exactly. The build's ``10_eco.def`` again has the SHA-256
``23173a2910d0c3123bb37a55488466bc488af627544408d79b412421de105f8d`` of release 1.0.

Views
-----

``make outliers_views`` on run 14's build wrote the views of the ECO layout into
``build/outliers/views/`` in 1 min 28 s, and their read-back check passed:

.. code-block:: text

   PASS  lef pins               387 ports on their edges and layers
   PASS  lef size               LEF 209.358 x 132.57 um, DEF die 209.358 x 132.57 um
   PASS  signoff def            the report judged this 15_repair.def
   PASS  readback setup ss      87.8 ps from the views, 88.0 ps at sign-off
   PASS  readback hold ff       6.2 ps from the views, 6.2 ps at sign-off
   views: 15 passed, 0 failed

The ports, their edges and layers, and the abstract's size are those of 1.0's views
(``runs/08_views.rst``), since the ECO keeps every pin.

Not checked
-----------

- DRC sampled 59 of 294 windows, as in every run.
- The views have not been tried in a top.
