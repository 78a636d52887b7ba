Release 1.1.1: first sign-off
=============================

Release 1.1.1 is the second low-power layout's sources with three mends, laid out anew with
``make r111_gds`` and judged with ``make r111_signoff SIGNOFF_FLAGS=--record`` (35 minutes, six
jobs) on the development build of commit ``9d19a8a``.

- The port handshakes at reset: ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are low from
  the third edge of their clock after their reset pin falls, and a two-edge register reset no
  longer hands the next access the acknowledge of the abandoned one (``short_resets``).
- A dropped beat that waits in the skid register is counted within three cycles (``held_drop``).
- The lanes' input beats sit in one shared pool of 22 beats (``fpc_beat_pool``), so a lane runs on
  through the other lane's chunk-end stall (``neighbour_stall``: 8206 cycles across the chunk end
  and alone, 0 extra, where the release lost 39).

Result
------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 356 s
           fail slew/func/SS: 27 pins over; worst u_builder.gen_snapshot[1].u_snapshot_cg.u_icg/SE 0.3944 ns (at most 0.32), rebuffer1144/A 0.3912 ns (at most 0.32)
   SIGNOFF FAIL pershore_fpc_lp2-r111 (not signed off): 28 passed; failed: electrical

Every other check passes: bench 14 of 14 with the three new runs, coverage, mutants, gatesim
20 of 20, equivalence, crossings, DRC, LVS, routing, IR (on the M9 pins) and the goals, with
1999 values per kcycle, a chunk stall of 39 cycles and 33.86 mW against 34.0 mW, setup +37.0 ps at SS and hold +8.7 ps at FF. The project's
checks pass: floorplan 54.1% at the start of placement, insertion 343.5 ps at lane 0's histogram
SRAM (limit 350), recursion +131.6 and +149.7 ps, SLVT 1.88%, scan flush on 16 chains, the
four-state run, the port paths and idle power at 1.884 mW (limit 2.2).

Slew on the case-analysis nets
------------------------------

The miss is the slew on nets that functional mode holds by case analysis, which the flow's repair
passes over and the sign-off checks. The first layout of this release had 5 SE pins of a scan_en
branch at 0.330 ns. A wire-length bound of 60 um in repair made it worse (35 pins, 0.39 ns).
``repair_design -case_ports`` buffered scan_en, but the test_mode net now reaches 27 pins over, up
to 0.394 ns at the builder's snapshot gates' SE pins. Neither layout was fixed; the next step is a
buffer tree for test_mode, as scan_en has one, or a repair of these nets in shift mode.

Not run
-------

The whole-die DRC draws, the views and the equivalence proofs of the low-power RTL against its
reference were not run on this layout. Release 1.2.1 (``make r121_gds``) was laid out and judged
once on the development build (run 37 in ``runs.csv``): it passes electrical, timing (setup
+113.7 ps at 1.0 ns, hold +5.3 ps) and IR, and fails only its neighbour_stall run, since it keeps the
twelve-beat FIFOs, and its record, which was not written.
