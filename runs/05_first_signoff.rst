First whole sign-off
====================

The first whole sign-off ran on the layout of commit ``de5d509`` (RTL of ``7eed879``), with
``make signoff`` on eight cores, in 35 minutes.
It passed 23 checks and failed six:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
     fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], reg_wdata[16] ...
     fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10] ...
   FAIL  crossings    7 of 8 items passed
     fail reset/rst_n: rst_n reaches gen_lane[0].u_lane.u_lane_cg.u_icg.ENA, which is no flip-flop, ...
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 73.92 ps (at most 60), gen_lane[1].u_lane.u_histogram.written_address[0]$_DFF_P_/CLK; 74 of 20448 pins over
   ERROR ir           0 of 2 items passed
     error drop/VDD: power.sources: ['M9', 12.0, 14.96] lies on no wire of VDD
   FAIL  drc          3 of 5 items passed
     fail rule/M7.W.2: 1919 of 'Max. horizontal width of M7 : 640nm' at (112.16, 28.62) ...; stock blocks have none
     fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (129.14, 87.61); stock blocks have none
   ERROR record       0 of 1 items passed

Setup and hold passed in both modes at SS, TT and FF (setup +219 ps, hold +5.5 ps), and so did
equivalence, gate-level simulation, LVS, routing, the power grid, coverage and mutants.

Diagnosis and fixes
-------------------

- Unread inputs. The register port's byte address bits 1:0 and write data bits 31:16 are unread
  by design (word-aligned registers of at most 16 writable bits). They are now listed with that
  reason.
- Fighting drivers. Synthesis drove each tied-low scan output through a tie cell and a buffer.
  The stitch moved the port to the chain's last flop but left the buffer on a net that kept the
  port's name, so the netlist had two drivers on ``scan_out[N]``. The stitch now removes the cells
  that drove only the old net.
- Reset crossing. The scan bypass ``rst = test_mode ? !rst_n : stretched`` was merged by synthesis
  into the logic behind it (an OA222 with ``rst_n`` on two inputs), so with ``test_mode`` held at 0
  the crossing check still traced ``rst_n`` to 884 core flops. The stretched reset is itself a scan
  flop, so scan patterns control it without a bypass, and the bypass was removed from the RTL.
- Clock slew. Each SRAM clock pin hung on the leaf net of its nearest flop, whose edge slowed to
  74 ps at TT on the 74 flops that shared those four nets. Each SRAM now gets a clock buffer of its
  own beside its pins. The worst insertion delay rose from 267 to 317 ps (limit 350), at the
  histogram SRAM's read clock.
- IR drop. The feed points had been typed for an earlier grid, in which VDD and VSS took the other
  straps. They are now generated from the routed DEF by ``scripts/power_sources.py``.
- M7 width. Every M8-to-rail via stack took the M8 strap's 1.6 um width on M7, whose limit is
  0.64 um. The M8 straps are now 0.544 um wide, in the core and over the SRAMs.
- One V0 marker inside a row of ordinary cells, not explained yet.
- Record. No ``runs/signoff.csv`` existed; the next whole run is made with ``--record``.

Found on the way
----------------

The placement check passed single-cut vias, because a via without a ``ROWCOL`` field counted as
99 cuts. Counted correctly, every rail stack has one cut on V5: the kit's M6_M5 rule places a
single V5 cut at the rails' width, while the other levels have 5 to 14. That misses the
requirement of at least four cuts a level and is listed as open (``pershore_fpc_stack_cuts``);
the sign-off IR check judges what it costs.
