1 GHz grade: power grid at the grade's power
============================================

At 1 GHz the block draws 50.41 mW in the workload run at SS (run 15's layout, ``signoff run signoff/pershore_fpc_1g.toml --only power,ir``), against 40.75 mW at 800 MHz. Of that, 17.5 mW is the SRAM estimate (6.25 mW a plane SRAM and 2.5 mW a histogram SRAM) and 32.91 mW the cells. The static drop with both supplies fed over their M9 pins was 1.84% on VDD and 1.91% on VSS, within the 2% limit by 0.09 points, and the plan's projection of 1.93% held.

Cause
-----

Both worst points are at the histogram SRAMs, as in 1.0, but each on one rail only:

.. code-block:: text

   VDD  gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram  (101.59, 10.416)   0.618377 V   11.6 mV
   VSS  gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram  (101.59, 121.176)  0.012039 V   12.0 mV

The M9 straps alternate between the supplies every 5.4 um, so a 16.8 um SRAM is crossed by three of them, two of one supply and one of the other. Lane 0's histogram SRAM, against the north edge at y = 113.4 to 130.2 um, is crossed by VDD at 117.6 and 128.4 um and by VSS only at 123.0 um (strap centres). Lane 1's, its mirror image, is crossed by VSS twice and by VDD only at 9.6 um. The SRAM grid's M8 straps end at the SRAM's outermost supply stripes, so all of that supply's current (4.0 mA) enters through the V8 cuts of one M9 crossing and runs up to 8 um along two 0.62 um M8 straps. The next M9 strap of that supply lies only 0.4 um (lane 0, VSS at 111.4 to 113.0 um) or 0.6 um (lane 1, VDD at 19.6 to 21.2 um) beyond the SRAM's edge. The M9 straps are the block's supply pins and stay as they are, and the SRAMs stay against the core edge.

Fix
---

The power stage now carries those M8 straps past the SRAM's edge onto the next M9 strap of their supply and puts a V8 array where they cross it (``flow/power.tcl``, section SRAM FEEDS, which ``flow/grade_1g_settings.tcl`` turns on for the histogram SRAMs). The new vias use the same cut, pitch and enclosures as the grid builder's own M8 to M9 vias. An extension stops short of any M8 shape that it would run beside within 1 um, the M8 spacing of long straps. At lane 0 the extension at x = 99.35 um therefore ends 1 nm above the end of the core's VSS strap at x = 100.16 um, and lands on 1.41 um of the M9 strap instead of all 1.6 um.

.. code-block:: text

   power: 4 SRAM straps carried on to a second M9 strap of their supply

Before and after
----------------

Both rows are ``signoff run signoff/pershore_fpc_1g.toml --only power,ir`` (the second with ``grid`` and ``drc``) on the grade's layout, whose placement and routing the grid change did not touch (setup +89.6 ps and hold +7.4 ps in the flow's view both times).

.. list-table::
   :header-rows: 1

   * - Grid
     - Power
     - VDD
     - VSS
   * - 1.0 grid
     - 50.41 mW
     - 1.84% (11.6 mV), lane 1 histogram SRAM
     - 1.91% (12.0 mV), lane 0 histogram SRAM
   * - SRAM feeds
     - 50.41 mW
     - 1.57% (9.88 mV), lane 1 histogram SRAM
     - 1.56% (9.85 mV), lane 0 histogram SRAM

The two rails now read alike, and the margin to 2% is 0.43 points. The next worst point on VSS after the histogram SRAMs is 7.2 mV at the east edge, so a further fix at the SRAMs would gain little. Release 1.0's grid is built without the feeds, and its routed DEF keeps its SHA-256 (run 18).

Not checked
-----------

- The sign-off DRC runs on 59 of the die's 294 windows. Over five draws (runs 17 and 18, which draw alike, and ``signoff run --only drc --seed 1``, ``2`` and ``3`` on run 18's layout, each passing), only one window took in an extension, lane 0's M8 shape at x = 99.35 um, and none took in a feed via or the end of the core strap that the extension at x = 99.35 um clears. ``grid`` passed (7 items), and the extensions keep the widths, spacings and via rules of the grid builder's own straps, but the deck has not seen the vias or that spacing.
- The SRAM currents are the specification's estimates, so the drop is an estimate too.
