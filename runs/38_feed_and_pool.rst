Releases 1.1.1 and 1.2.1 on the chip's bump feed
================================================

New layouts of both parts on the development build (``make r111_gds`` and ``make r121_gds``,
eight threads), with partial sign-off runs. No whole sign-off has run on either layout, so
neither part is signed off.

What changed
------------

- Release 1.2.1 holds the lanes' input beats in the shared pool of 22 beats, as release 1.1.1
  does (``eco/r121_input_rtl.patch``).
- Both configurations feed each supply at the chip's bumps: columns 50 um apart a supply, VDD and
  VSS 25 um apart, 18 um Pad straps over 16 um pads, a V9 array onto every M9 strap of the
  column's supply, one feed point every 2 um along it (777 on VDD, 792 on VSS, written by
  ``scripts/feed_points.py``). A goal bounds ``ir_drop_pct`` at 1.7, the block's share; the chip's
  bumps, pads and Pad straps take the other 0.3 points of the 2%.
- The M9 straps are 2.0 um wide at a 6.0 um pitch a supply (``flow/feed_grid.tcl``): 21 VDD and
  22 VSS straps, the block's supply pins.
- Release 1.1.1 repairs the scan_en and test_mode nets with their case analysis lifted
  (``repair_design_free_ports``), and its leakage recovery keeps the Vt of 94 untimed cells.

Results
-------

Release 1.2.1, ``signoff run signoff/pershore_fpc_r121.toml --only electrical,ir``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2018 s
           drop/VDD 1.5952 % (at most 2), 10.1 mV at gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram
           drop/VSS 1.5473 % (at most 2), 9.75 mV at gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram
           note: static, with ideal supplies: VDD at the 777 points of power.sources; VSS at the 792 points of power.sources
   PASS  electrical

Its flow reads setup +112.2 ps at SS and hold +7.1 ps at FF after the ECO stage, with no
detailed-route violation. ``make r121_test`` passes: ``bench_neighbour_extra_cycles=0`` (limit
4), 8206 cycles across lane 0's chunk end and alone, ``bench_values_per_kcycle=1999``,
``bench_chunk_stall_cycles=39``.

Release 1.1.1, the layout with the recovery change alone, ``--only electrical,ir``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 965 s
           fail slew/func/SS: 27 pins over; worst u_builder.gen_snapshot[1].u_snapshot_cg.u_icg/SE 0.4099 ns (at most 0.32), rebuffer1144/A 0.4056 ns (at most 0.32)

All 27 pins hang on one net, driven by one RVT ``BUFx2`` that ``repair_design -case_ports`` had
put in: it reached 17 SE pins and two buffers over 100 um. Timing computes no slew on a net held
by case analysis, so that repair buffered it blind. The next layout (the one now in the tree)
repairs with both ports free. On it the flow's timing, with the routed parasitics and both
ports free, lists no slew violator, and reads 118 ps at SS at that SE pin. Setup is +30.0 ps at
SS and hold +8.4 ps at FF after the ECO stage, with no detailed-route violation. The sign-off has
not judged this layout.

The feed check, ``scripts/feed_points.py DEF --check CONFIG``, passes on both routed DEFs. On release 1.1's
configuration it fails, as it should: no ``ir_drop_pct`` goal, and 540 and 528 points missing.

Not run
-------

The whole sign-off of either layout (power, timing, DRC, LVS, bench on the netlists, equivalence,
the record), release 1.1.1's IR on the new grid, the idle power, the views, the whole-die DRC
draws and the release runs from clean checkouts. Release 1.1.1's power in run 36 was 33.86 mW
against the goal of 34.0 mW, so its new layout may miss that goal.

Placement check
---------------

``make r121_placed_check`` fails one item on release 1.2.1's new layout: with its 2112 spare
cells the core is 55.3% used, 0.8 points over the 54.5% that the check allows around the 53%
target. The shared pool brings the start of placement to 54.3%, against 53.4% with the twelve-beat
FIFOs. The item is listed as ``utilization_with_spares`` in ``tb/pending``, and the check reports it
as open.
