Releases 1.1.1 and 1.2.1 with the START mend: release runs
==========================================================

Run 44 signs both hand-off parts off under the release bars from a clean clone of commit
``f0f6ff5``, with the locked files beside the checkout and an empty ``build/`` folder. ``HOME`` was
the machine's own, not empty. The clone was made at ``804fbe3``, whose layout inputs are those of
``f0f6ff5``, and moved to ``f0f6ff5`` by a fast-forward with no local change; ``git status`` was
clean throughout.

1. ``make -j2 r121_gds r111_gds THREADS=4`` built release 1.0 to its routed DEF (the pin table and
   the ``frozen`` reference), the patched sources of both parts, their synthesis, every layout
   stage, the GDS files and the pictures. All three routed DEFs have the SHA-256 values of the
   development build: release 1.0 23173a29..., release 1.1.1 11410097..., release 1.2.1
   8960c78b.... After the fast-forward, no layout stage ran again.
2. ``make r121_signoff SIGNOFF_FLAGS=--release CORES=6 THREADS=8``, with seven or eight DRC draws
   of run 43 beside it (4,057 s in the sign-off command).
3. ``make r111_signoff SIGNOFF_FLAGS=--release CORES=6 THREADS=8``, with the last DRC draws of run
   43 beside it (3,736 s in the sign-off command).

Release 1.2.1
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 726 s
   PASS  equiv        6 of 6 items passed, 1279 s
   PASS  slack        36 of 36 items passed, 1649 s
   PASS  power        4 of 4 items passed, 2198 s
   PASS  ir           2 of 2 items passed, 2683 s
   PASS  drc          3 of 3 items passed, 3795 s
   PASS  mutants      2 of 2 items passed, 4057 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pershore_fpc_1g-r121: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OPEN  pershore_fpc_floorplan  utilization at the start of placement 54.3% (target 53%) utilization with 2112 spare cells (254.7 um2) 55.2% OPEN ... 852 passed, 0 failed, 1 open
   PASS  pershore_fpc_spares  PASS spare check: 6 of 6 passed, 23.3 s
   project checks: 0 failed, 1 open
   PASS block share: ir_drop_pct at most 1.7
   PASS feed points VDD: 777 points on 21 M9 straps
   PASS feed points VSS: 792 points on 22 M9 straps

The 23 recorded figures equal run 42's, and the project's checks give run 42's figures.

Release 1.1.1
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 858 s
   PASS  equiv        6 of 6 items passed, 1243 s
   PASS  slack        36 of 36 items passed, 1513 s
   PASS  power        4 of 4 items passed, 3236 s
   PASS  ir           2 of 2 items passed, 3504 s
   PASS  drc          3 of 3 items passed, 3562 s
   PASS  mutants      2 of 2 items passed, 3736 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pershore_fpc_lp2-r111: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks: 0 failed, 0 open
   PASS block share: ir_drop_pct at most 1.7
   PASS feed points VDD: 777 points on 21 M9 straps
   PASS feed points VSS: 792 points on 22 M9 straps
   PASS pershore_fpc_idle_power: idle 1.846 mW without the SRAM estimates, limit 2.2 mW

The 23 recorded figures equal run 42's, and the idle power equals run 42's.

