Power grid, supply feed and the M1 marker
=========================================

Run 07 failed static IR drop on both rails (VDD 7.89%, VSS 12.64%, limit 2%) and had one DRC
marker (V0.M1.AUX.3). Both had causes in the layout, and one in the model of the feed.

Stacks and straps
-----------------

Every power stack from the M2 rails and from the SRAMs' M4 stripes up to M8 had one V5 cut, where
the other levels have five to fourteen. The kit's M6_M5 rule spaces V5 cuts 0.308 um apart, so
the grid builder placed a single cut at these widths, and at 11.8 ohm a cut that one cut carried
the whole stack's current. Over the histogram SRAMs the M8 straps repeated every 4 um, so only one
VDD strap crossed each of them, and each of its VDD stripes had one stack.

The power stage now replaces each single V5 cut by a via of our own, ``via5_6_multi_*``, with a
cut under each of the five V6 cuts of the stack. Each cut is 24 x 32 nm, exactly as tall as the
M6 landing, as the kit's V5.M6.AUX.2 asks, and 90 nm from the next (the technology LEF asks for
34 nm). The SRAM straps now repeat every 3.24 um, the closest that keeps long 0.62 um M8 straps
the 1 um apart that M8.S.8 asks for, so each histogram SRAM is crossed by two straps of each net.

.. code-block:: text

   power: 8317 single V5 cuts replaced by 2 multi-cut vias

The placement check now finds no power via with under four cuts, and ``pershore_fpc_stack_cuts``
passes (851 items, none open).

Feed
----

The sign-off configuration had fed each supply from a 50 um bump grid of our own making, with
VSS offset by half a pitch, so VSS was judged on a worse feed than VDD for no reason in the
design. No requirement states a bump grid. The block is a hard macro whose supply pins are its
M9 straps, and the chip ties its grid to them. The drop from the bumps to those pins depends on
the chip's bump map, so it is the chip's share of the drop, and the block's 2% is the drop from
its pins to its cells. The configuration now gives no feed points, so sign-off feeds each supply
over its M9 pins, VDD and VSS alike. The design plan and the integration notes state this as a
requirement on the chip.

Each layout was judged under both feeds with ``signoff run --only ir`` (own ``--out`` each, four
jobs, about 24 minutes a run). The bump feed of the new grid came from ``scripts/power_sources.py``
on its routed DEF, run once for this comparison.

=============================================  =================  =================  ==================
Layout                                         Feed               VDD                VSS
=============================================  =================  =================  ==================
run 07 (one V5 cut, SRAM straps every 4 um)    50 um bump grid    7.89% (49.7 mV)    12.64% (79.6 mV)
run 07                                         M9 pins            3.42% (21.6 mV)    2.39% (15.1 mV)
five V5 cuts, SRAM straps every 3.24 um        50 um bump grid    5.53% (34.8 mV)    11.87% (74.8 mV)
five V5 cuts, SRAM straps every 3.24 um        M9 pins            1.49% (9.39 mV)    1.54% (9.71 mV)
=============================================  =================  =================  ==================

.. code-block:: text

   fail drop/VDD: 5.5259 % (at most 2), 34.8 mV at gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram (101.59, 10.416)
   fail drop/VSS: 11.871 % (at most 2), 74.8 mV at gen_lane[1].u_lane.u_predictor.u_plane_ram.u_sram (78.182, 13.344)
   pass drop/VDD: 1.4908 % (at most 2), 9.39 mV at gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram (101.59, 10.416)
   pass drop/VSS: 1.5417 % (at most 2), 9.71 mV at gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram (101.59, 121.176)

Each fix is needed. Under the bump feed the grid fix took VDD from 7.89% to 5.53%, and VSS moved
little because its drop was mostly in the M9 and M8 path to the far bumps. Under the pin feed the
old grid still missed 2% (VDD 3.42%, VSS 2.39%, both at the histogram SRAMs), and the new grid
meets it on both rails with 0.5 points to spare. The SRAM currents are
the specification's estimates (5 mW a plane SRAM, 2 mW a histogram SRAM), so the figures are
estimates too.

M1 marker
---------

The router ran with M1 as its bottom layer and left short M1 pieces on cell pins (123,335 M1
segments and 442 M1 patches in run 07's DEF). On one pin of net ``_023739_`` beside an OR2x2 the
piece made the M1 over the cell's V0 wider than the V0, which is V0.M1.AUX.3. Detailed routing now
starts at M2 (``bottom_signal_layer``), as global routing already did, and reaches the M1 pins by
V1. The routed DEF has no M1 wire or patch, detailed routing ends with no violation, and the
wire length is 504,465 um (run 07: about 504,600 um).

ECO stage
---------

A stage ``flow/eco.tcl`` now runs on the routed database before the GDS. It reads the route
stage's extraction for SS and FF and, when setup misses or FF hold is under 5 ps, runs one repair
round (hold and setup repair, legalization of the new cells only, rerouting of the nets whose
pins changed, fill). Otherwise it writes the routed layout unchanged. On this layout it kept the
layout (setup +253.6 ps, hold +6.4 ps on the route stage's extraction). The repair path was run
once with the hold margin raised to 12 ps on a scratch copy: it inserted 2,410 hold buffers,
rerouted 4,836 nets with no violation in 35 s, and gave hold +11.9 ps and setup +253.5 ps. That
scratch layout was not signed off.

Timing is unchanged by the grid: setup +253.6 ps at SS and hold +6.4 ps at FF on the route
stage's extraction, insertion delay 317.2 ps at SS at lane 1's histogram SRAM.

The layout of this record is the one that ``make signoff`` builds from commit ``28ac6b4``; its
DEF has the same SHA-256 as the development build's.
