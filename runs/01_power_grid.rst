Power grid beside the SRAMs
===========================

After a small change of the RTL the synthesized area grew a little, the outline with it, and the
power stage stopped:

.. code-block:: text

   [WARNING PDN-0195] Removing 71 via(s) between M2 and M8 at (98.8360 um, 120.4240 um) for VSS
   [WARNING PDN-0257] Rails beside macro gen_lane\[0\].u_lane.u_predictor.u_plane_ram.u_sram have
   no via up over two pitches of the straps: VDD (70.9600, 115.2810) - (105.3600, 115.2990) on M2
   (3 in all).
   Error: power.tcl, 39 power: vias that could not be made are listed in build/reports/failed_vias.rpt

Cause
-----

The SRAM grid was given the full macro halo (2.16 um) on every side. The grid builder cuts every
core M8 strap that crosses that region and ends it another wide-wire spacing (about 1 um) short of
it, 3.2 um from the SRAM. The rows are cut only 2.16 um from the SRAM, so the three rails nearest
to it kept no via over the 34 um under the plane SRAM, two strap pitches and more. The strap that
the builder moved into the channel between the plane and histogram SRAMs started just below the
first rail of that channel, and all 71 of its vias were dropped in some outlines. Both effects
follow the outline, which is why a few square microns of area broke the stage.

The rail warning was only a warning, so outlines that escaped the dropped vias passed with rails
that were tied to the grid over their far ends only.

Fix
---

- The SRAM grid's halo stays at 2.16 um east and west and is 1.08 um (half the row cut) above and
  below the SRAM, so the cut straps end before the first rail row and reach it.
- The power stage now fails on PDN-0257 as it does on a failed via. With the old halo that check
  stopped an outline (53.5% target) that had passed before.

We checked the fix on the floorplan, taps and power stages alone over 46 outlines: target
utilization from 0.50 to 0.56 in steps of 0.004 and 0.005, plane SRAM positions from 26% to 40%
of the core width, and channels of 10 to 14 um between the SRAMs.

========================  ====================  ==================
Halo above and below      Outlines that pass    Rail warnings
========================  ====================  ==================
2.16 um (before)          9 of 13               13 of 13
0.5 um                    12 of 13              0 (SRAM vias cut)
1.08 um (after)           46 of 46              0
========================  ====================  ==================

On the current netlist the flow then ran through detailed placement in under two minutes, with a
placed setup slack of +125.6 ps (func) and hold +3.6 ps at SS with ideal clocks.
