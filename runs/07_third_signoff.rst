Third whole sign-off
====================

The third whole sign-off ran on commit ``3713581`` with ``make signoff SIGNOFF_FLAGS=--record``
(eight cores, 43 minutes), and wrote ``runs/signoff.csv``. It passed 26 checks and failed two:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 7.8876 % (at most 2), 49.7 mV at gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram (101.59, 10.416)
     fail drop/VSS: 12.637 % (at most 2), 79.6 mV at gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram (101.59, 11.184)
   FAIL  drc          3 of 4 items passed
     fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (193.80, 55.76); stock blocks have none

The port buffer, the hold miss and the M5 width markers of record 06 are gone. Setup is +262 ps
at SS and hold +6.4 ps at FF in both modes, the clock slew 32.2 ps, clock skew 14 ps and the
skew at the port registers 6.8 ps. The project's own checks all pass: insertion delay 317.2 ps
at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``, recursion slack +283.1 ps (lane 0)
and +303.3 ps (lane 1), SLVT 1.67% of placed cells, utilization 53.3% at the start of
placement, and a scan flush through all 16 chains.

IR drop
-------

The drop is worst at the SRAMs and in the channels beside them. With the cells' median drop at
1.8 mV on VDD and 11.3 mV on VSS, the SRAMs stand out: each SRAM M4 supply stripe reaches the
M8 straps through stacks that have one V5 cut (the kit's M6_M5 rule gives one cut at these
widths), and one VDD strap crosses the histogram SRAM. VSS is worse than VDD across the die
because its bump grid, offset by half a pitch, leaves the south and north bands 45 um from a VSS
bump. The next steps are more M8 straps over the SRAMs (a pitch of 3.24 um keeps them 1 um
apart), bumps of both supplies in every row, and multi-cut V5 vias from a via definition of our
own. Both items stand in ``signoff/pending`` with these figures.

The V0 marker sits where the router left short M1 pieces on a pin of net ``_023739_`` beside an
OR2x2 cell; it is listed too.
