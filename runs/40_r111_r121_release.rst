Releases 1.1.1 and 1.2.1: release runs
=======================================

Run 40 signs both hand-off parts off under the release bars from a clean clone of commit
``c34bd17``, with the locked files beside the checkout and an empty ``build/`` folder on a new
machine. ``HOME`` was the machine's own, not empty. The clone was made at ``e3a4ecd`` and moved to
``c34bd17`` by a fast-forward with no local change; ``git status`` was clean throughout.

1. ``make -j2 r121_gds r111_gds THREADS=8`` built release 1.0 to its routed DEF (the pin table and
   the ``frozen`` reference), the patched sources of both parts, their synthesis, every layout
   stage, the GDS files and the pictures: 25 minutes.
2. ``make -j2 --output-sync=target r111_signoff r121_signoff SIGNOFF_FLAGS=--release CORES=6
   THREADS=8``: release 1.2.1's part passed (28.7 minutes). Release 1.1.1's sign-off was killed by
   the kernel's out-of-memory killer about eleven minutes in (make's ``Error 137``): the two
   sign-offs together held the machine's 47 GB. Its project checks and idle check ran on in the same
   recipe and passed, but the target failed, and the run counts for nothing.
3. ``make r111_signoff SIGNOFF_FLAGS=--release CORES=8 THREADS=8`` alone, with two or three of the
   DRC draws of run 41 beside it (peak 32.9 GB in all): 25.5 minutes.

Release 1.2.1
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  frozen       4 of 4 items passed, 321 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  power        4 of 4 items passed, 1032 s
   PASS  ir           2 of 2 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 1533 s
   PASS  mutants      2 of 2 items passed, 1670 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pershore_fpc_1g-r121: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OPEN  pershore_fpc_floorplan  utilization at the start of placement 54.3% (target 53%) utilization with 2112 spare cells (254.7 um2) 55.3% OPEN ... 852 passed, 0 failed, 1 open
   PASS  pershore_fpc_spares  PASS spare check: 6 of 6 passed, 11.4 s
   project checks: 0 failed, 1 open
   PASS block share: ir_drop_pct at most 1.7
   PASS feed points VDD: 777 points on 21 M9 straps
   PASS feed points VSS: 792 points on 22 M9 straps

Release 1.1.1
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  frozen       4 of 4 items passed, 270 s
   PASS  slack        36 of 36 items passed, 475 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  power        4 of 4 items passed, 1357 s
   PASS  mutants      2 of 2 items passed, 1453 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pershore_fpc_lp2-r111: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  pershore_fpc_floorplan  utilization at the start of placement 54.1% (target 53%) ... 851 passed, 0 failed, 0 open
   project checks: 0 failed, 0 open
   PASS block share: ir_drop_pct at most 1.7
   PASS feed points VDD: 777 points on 21 M9 straps
   PASS feed points VSS: 792 points on 22 M9 straps
   PASS pershore_fpc_idle_power: idle 1.873 mW without the SRAM estimates, limit 2.2 mW

``record`` compared the 23 recorded figures of run 39 with each run's own and found every one
equal, among them 48.176 and 33.847 mW of power, +116.7 and +51.2 ps of setup and +3.3 and +8.4 ps
of hold. The summary line of release 1.2.1's project checks now says 1 open, for the spare
utilization item (commit ``780162d``).

Routed DEFs and GDS
-------------------

Both routed DEFs have run 39's SHA-256:

.. code-block:: text

   build/r111/10_eco.def          b8cf9e1236535f6857b14ed25f13f9a2dd2cc268d9f27313a25d5f9b30032ec3
   build/r121/10_eco.def          caff1b7b4c0887618e5d5d9f47d5cbef461f4ee7b78e9109cf244e0f044853c2
   build/r111/pershore_fpc.gds    c475b384a11597ef298943bb8c65d0cc5c7fef7cb36a90ee823da61c9607bb5a
   build/r121/pershore_fpc.gds    ad2c92a9b4d641e42ba7bf7934f1d06785ab01eb566327d54abde41892ec9571

The GDS files carry the date of their writing in their headers, so their SHA-256 names this run's
files only.

Not run or unchecked
--------------------

- The views were not written again from this checkout; ``make r111_views`` and ``make r121_views``
  ran on run 39's development build, whose DEFs have these SHA-256 values.
- Each release run's own ``drc`` drew 59 of the 294 windows. The further draws are run 41.
- The earlier layouts' routed DEFs were not rebuilt from this checkout.
