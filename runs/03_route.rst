First route to GDS
==================

Global routing with a 0.25 capacity adjustment on M2 to M7 left no overflow (171 gcell edges over
the adjusted capacity, all with free tracks). Setup at global route was +165.4 ps at SS before
repair and hold +6.1 ps at FF after it, so detailed routing was started.

SRAM pins off the tracks
------------------------

Detailed routing stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for gen_lane\[1\].u_lane.u_predictor.u_plane_ram.u_sram/rd_out[0]
   (fakeram7_128x64). 580 pins have none ... 580 pins of blocks lie on no track of their layer

The SRAM pins lie on a 48 nm grid in the macro's own frame, and the floorplan put the SRAMs on
the 270 nm row grid, so no pin met an M4 track. A mirrored macro against the south edge and an
unmirrored one against the north edge can't both meet the platform's M4 tracks from the row grid.
The floorplan now lays the M4 tracks through the pins of lane 1's mirrored SRAMs, which keep
their place on the south edge, and moves lane 0's SRAMs down off the rows by less than 48 nm. It
fails when any SRAM pin is off the M4 tracks, as it did with the move left out.

Power straps beside the SRAMs
-----------------------------

The router then reported 18 M8 spacing markers between the SRAM grid's VDD and VSS straps: at a
width of 1.2 um on a 4 um pitch they stood 0.8 um apart, where straps as long as an SRAM need
1 um (the grid builder's PDN-9521 warning). The SRAM straps are now 1.0 um wide.

The placed check also found two M2 to M8 via stacks with two cuts where a cut core strap ended
across a rail. Above and below the SRAMs the grid's halo is now 1.35 um (five rows) in place of
1.08 um. Over 29 outlines, none gave a stack under four cuts, a failed via or a rail without a
strap.

Figures
-------

========================  =====================  ===========================
Run                       03a (lane 1 moved up)  03b (tracks through lane 1)
========================  =====================  ===========================
Setup WNS, SS, extracted  +206.9 ps              +210.1 ps
Hold WNS, FF, extracted   +3.9 ps                +5.3 ps
Router violations         0                      0
Insertion delay (SS)      284.6 ps               267.4 ps
Recursion slack lane 0/1  325.5 / 224.6 ps       350.3 / 273.2 ps
========================  =====================  ===========================

Run 03a moved lane 1's SRAMs 24 nm off the south edge, which the placed check refuses, so it is
kept only for its figures.

In 03b the latest clock sink is ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk`` and
the core port registers lie within 18.7 ps of their mean arrival. Global routing left no
overflow, and the router closed with no marker on its first pass. The sign-off run on this
layout is not yet complete.
