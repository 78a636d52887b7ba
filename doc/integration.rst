Pershore-FPC integration notes
==============================

Pershore-FPC goes into the chip as a hard macro, ``pershore_fpc``, one flat ASAP7 block that closes at 800 MHz at SS (0.63 V, 100 C, 5% OCV). The die measures 209.36 x 132.57 um, the outline fixed at RTL freeze. Signals use M1 to M7, and the block's power mesh takes M8 and M9. Every port is driven by a flop or captured in a flop next to its pin, except the clocks, the resets, ``scan_en`` and ``test_mode``. The ports, registers and stream format are specified in *Pershore-FPC interface*, and the floorplan and clocking in *Pershore-FPC design plan*.

These notes describe release 1.1, which adds an outlier count to each lane and a release field to ``ID``, and in sections of their own the hand-off parts, releases 1.1.1 at 800 MHz and 1.2.1 at 1 GHz, and the earlier layouts: release 1.1's two low-power layouts, its 1 GHz grade, the grade's revision B and release 1.2. Release 1.1 is a functional ECO on the routed database of release 1.0: the outline, the pins and their order, and the place of every 1.0 cell are unchanged, so a chip floorplanned for 1.0 takes 1.1 as it is. Its timing views differ from 1.0's only by the new read path inside the block, and the figures below are those of 1.1.

Views
-----

We build every view of release 1.1 with ``make outliers_views`` into ``build/outliers/views/`` from the ECO's routed database that ``make outliers_signoff`` judges, so the views and the sign-off verdict describe the same layout. Release 1.0's views come the same way from ``make signoff`` and ``make views`` into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, merged and filled
     - ``pershore_fpc.gds``
   * - Abstract
     - ``pershore_fpc.lef``
   * - Timing model at SS
     - ``pershore_fpc_ss.lib``
   * - Timing model at FF
     - ``pershore_fpc_ff.lib``
   * - Netlist
     - ``pershore_fpc.v``
   * - Netlist with the physical-only cells (taps and fill)
     - ``pershore_fpc_physical.v``
   * - Parasitics at SS
     - ``pershore_fpc_ss.spef``
   * - Parasitics at FF
     - ``pershore_fpc_ff.spef``
   * - Constraints of the functional mode
     - ``pershore_fpc_func.sdc``
   * - Constraints of scan shift
     - ``pershore_fpc_shift.sdc``

``make outliers_report`` writes ``build/outliers/reports/handoff_report.txt`` with the recursion slack of each lane and the insertion delay range of each clock at SS and at FF (``make report`` does the same for 1.0 into ``build/reports/``).

Pins
----

The input stream enters on the west edge and the output stream leaves on the east edge. The clocks, resets, test pins and register port sit on the south edge, east of lane 1's SRAMs, and the north edge has no pins. Along each edge the pins are spread evenly and alternate between two layers, M4 and M6 on the west and east edges and M5 and M7 on the south edge. The table is read from the signed-off layout of run 11, whose pins and pin order the release 1.1 ECO keeps, as its sign-off's ``frozen`` check shows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
   * - ``s_axis_tdata``, even bits
     - west
     - M6
     - 64
   * - ``s_axis_tdata``, odd bits
     - west
     - M4
     - 64
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tdest[1]``
     - west
     - M4
     - 3
   * - ``s_axis_tready``, ``s_axis_tdest[0]``
     - west
     - M6
     - 2
   * - ``m_axis_tdata``, even bits
     - east
     - M6
     - 64
   * - ``m_axis_tdata``, odd bits
     - east
     - M4
     - 64
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdest[1]``
     - east
     - M4
     - 3
   * - ``m_axis_tready``, ``m_axis_tdest[0]``
     - east
     - M6
     - 2
   * - ``clk``, ``scan_en``, ``reg_clk``, ``reg_req``, ``reg_ack``
     - south
     - M5
     - 5
   * - ``rst_n``, ``test_mode``, ``reg_rst_n``, ``reg_we``
     - south
     - M7
     - 4
   * - ``scan_in[14:0]``, ``scan_out[15]``
     - south
     - M5
     - 16
   * - ``scan_out[14:0]``, ``scan_in[15]``
     - south
     - M7
     - 16
   * - ``reg_addr``, ``reg_wdata`` and ``reg_rdata``, odd bits
     - south
     - M5
     - 40
   * - ``reg_addr``, ``reg_wdata`` and ``reg_rdata``, even bits
     - south
     - M7
     - 40
   * - ``VDD``
     - over the core
     - M9
     - 12 straps
   * - ``VSS``
     - over the core
     - M9
     - 12 straps

That is 387 signal pins and the two supply pins. The west and east pins run from y = 2.63 um to y = 129.92 um, about 0.96 um apart, from the south in the order valid, ready, last, dest and data, each bus from bit 0 up. The south pins run from x = 109.02 um to x = 206.80 um, about 0.82 um apart, from the west in this order:

- ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``
- ``scan_in`` and ``scan_out`` of chains 0 to 14, in pairs
- ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we`` and ``reg_ack``
- ``reg_addr``, ``reg_wdata`` and ``reg_rdata``, each from bit 0 up
- ``scan_in[15]`` and ``scan_out[15]``

The LEF gives every pin's position and shape.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - func
     - 1.25 ns (800 MHz)
     - 37.5 ps
     - 10 ps
   * - ``reg_clk``
     - func
     - 5 ns (200 MHz)
     - 150 ps
     - 10 ps
   * - ``clk`` and ``reg_clk``
     - shift
     - 10 ns (100 MHz)
     - 300 ps
     - 10 ps

``reg_clk`` is asynchronous to ``clk`` in both modes, and the chip needs no timing between them. Inside the block the crossings are four-phase handshakes on two-flop synchronizers, bounded to one core period (1.25 ns) without a hold check. In shift the two clocks come from separate tester pins and stay asynchronous.

The block's tree may take up to 350 ps at SS from the clock pin to every flop and SRAM clock pin, and the chip balances its flops against that insertion delay. The figures of run 13 are under Figures. The hand-off report gives the worst and the best insertion delay of each clock at SS and at FF, each with its pin, and the chip should balance against that range.

Resets
------

Both reset pins are active low and asynchronous at the pin. Each goes into a two-flop synchronizer on its own clock, and the logic behind it resets synchronously, because ASAP7 scan flops have no asynchronous reset. The clock must therefore run while its reset is low. Each domain can be reset alone while the other runs.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Internal reset after the pin rises
     - Pin low for at least
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles (40 ns) or more
     - 2 ``clk`` cycles (2.5 ns)
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles (20 ns) or more
     - 2 ``reg_clk`` cycles (10 ns)

The interface specification gives only the stretch of the internal resets. The minimum at the pin is our reading of the synchronizer, which samples the pin on the rising edge of its clock, so a pulse that spans two edges is always caught. While the core is in reset ``s_axis_tready`` and ``m_axis_tvalid`` are low, from the third ``clk`` edge after ``rst_n`` falls, and ``reg_ack`` is low from the third ``reg_clk`` edge after ``reg_rst_n`` falls. After a core reset the register block answers the core registers itself until ``STATUS.CORE_RESET`` falls, 34 to 36 core cycles plus one to three ``reg_clk`` cycles after ``rst_n`` rises.

Register port
-------------

The register port runs on ``reg_clk`` with four-phase request and acknowledge handshakes. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises, then lowers ``reg_req``. The block lowers ``reg_ack`` one or more cycles later, and the next request can be raised once it is low. Accesses to the core registers (0x0010 and up) cross into ``clk`` and take a few more cycles than the local ones. The register map and the full protocol are in *Pershore-FPC interface*, sections Registers and Register port protocol.

Three input groups are never read: ``s_axis_tlast``, ``reg_addr[1:0]`` and ``reg_wdata[31:16]``.

In release 1.1 ``ID`` reads 0x5046_0112, whose bits 7:4 give the release, and each lane's ``OUTLIERS`` at 0x0110 + 0x20 L gives the outliers of its current or last job. A 1.0 block reads 0x5046_0102 and 0 at those addresses, so a driver must check the release field before it reads a count.

Scan
----

The block has 16 scan chains of ASAP7 scan flops, stitched in the layout. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``reg_clk``, so no chain changes clock. Synchronizer flops are in no chain. The stretched internal resets come from scan flops, so the patterns control the resets without a bypass.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - chains 0 to 14, on ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - chain 15, on ``reg_clk``
   * - ``scan_en``
     - shifts every chain when 1
   * - ``test_mode``
     - enables every clock gate when 1

In functional operation the chip must hold ``scan_en`` and ``test_mode`` at 0. While the chains shift the tester holds both at 1, which the shift constraints set by case analysis, so every clock gate is open and every flop in a chain is clocked. The tester also holds ``rst_n`` and ``reg_rst_n`` high during shift. Shift runs both clocks at 100 MHz with 2.5 ns each way on every port, a quarter of the shift period. The block was closed in the func and shift modes only, so capture with ``test_mode`` at 1 is not timed as a separate mode. The chain lengths are under Figures.

Port budgets
------------

The block was closed to the external delays below, so they are the chip's budget. They are measured from the clock's arrival at a register near the mean insertion delay of the block's tree (the constraints' reference pin), not from the clock pin. The minimum delays are 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tdest``, ``s_axis_tlast`` in, ``s_axis_tready`` out
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``m_axis_tready`` in, ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tdest``, ``m_axis_tlast`` out
     - ``clk``
     - 560 ps
     - 560 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``reg_clk``
     - 500 ps
     - 500 ps

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` (pin ``Y``), and every output to see a load of 10 fF. The reset pins are asynchronous and have no budget. Inside the block each is bounded to 1.25 ns from the pin to its synchronizer, without a hold check.

Power
-----

The block's VDD and VSS pins are its M9 straps. On the layouts before releases 1.1.1 and 1.2.1 they run east-west across the core (x = 2.16 um to 207.20 um) and are 1.6 um wide, with one strap of each net every 10.8 um and the two nets interleaved 5.4 um apart. In run 11's layout, whose grid the ECO leaves as it is, each net has 12 straps, VDD centred from y = 9.56 um to 128.36 um and VSS from y = 4.16 um to 122.96 um. The vertical M8 straps and the M1 and M2 rails below them are internal to the block.

The feed that those layouts' IR analysis assumes:

- The chip's grid ties to every M9 strap of both supplies along its whole length, either from the Pad layer above through V9 or by continuing the straps on M9 (they end 2.16 um inside the die edge).
- The chip holds the straps at the supply within its own share of the drop.

Those layouts were judged from these pins with the whole 2% given to the block, while the chip's drop adds to it. That leaves the chip no share, and is one of the faults of the earlier layouts (*Pershore-FPC releases*, section Faults of the earlier layouts). Their figures, measured from the M9 pins, are under Figures.

Releases 1.1.1 and 1.2.1, the hand-off parts, have a different grid and feed, and the feed is a requirement on the chip. Their M9 straps are 2.0 um wide, one of each net every 6.0 um: 21 VDD and 22 VSS straps, 1 um apart. The chip feeds them from bump columns 50 um apart for each supply, with VDD and VSS columns 25 um apart. Each column is an 18 um Pad strap over 16 um bump pads, with a V9 array onto every M9 strap of its own supply that it crosses. The first VDD column is centred 14.6 um from the block's west edge.

The 2% static drop of the requirements is split between the levels, since their drops add. The chip's bumps, pads and Pad straps over the block take 0.3 points, and the block, from the V9 arrays to its cells, 1.7. The chip's part is the short path from each bump through its pad and Pad strap to the V9 arrays under it, while the block's runs through nine metal layers to every cell, so the block takes the larger share. At 1 GHz the block draws about 76 mA (48.1 mW at 0.63 V), about 19 mA for each of the four columns of a supply, so the 0.3 points (1.9 mV) hold while each column's bumps, pads and Pad strap stay under about 0.1 ohm to its V9 arrays. The sign-off feeds each supply at those V9 arrays (777 VDD and 792 VSS points) and holds the block to its 1.7%. Release 1.1.1 reads 1.286% on VDD and 1.249% on VSS at 800 MHz, and release 1.2.1 1.601% and 1.550% at 1 GHz (run 42).

Estimates
---------

The two plane SRAMs (``fakeram7_128x64``) and the two histogram SRAMs (``fakeregfile_32x46``) have typical timing views only. One view serves every corner and the constraints derate the SRAMs' own delays by 10% each way, so paths through the SRAMs are estimates at SS and at FF. No port path runs through an SRAM.

The SRAM power is an estimate of 5 mW for each plane SRAM and 2 mW for each histogram SRAM at 800 MHz. The block's power figure and its IR analysis both rest on it.

Figures
-------

The figures below come from run 13, the whole sign-off of the release 1.1 ECO from a clean checkout of commit ``21606c9``, and from the hand-off report of the same layout (``runs/13_handoff_report.txt``). The run record is ``runs/13_outliers_eco.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Latest insertion delay of ``clk`` at SS
     - 318.7 ps at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``
     - 350 ps
   * - Earliest insertion delay of ``clk`` at SS
     - 185.2 ps at ``u_builder.code_length[1][167]$_DFFE_PP_/CLK``
     -
   * - Insertion delay of ``clk`` at FF
     - 118.4 ps to 198.6 ps
     -
   * - Insertion delay of ``reg_clk`` at SS
     - 55.6 ps to 71.1 ps
     -
   * - Insertion delay of ``reg_clk`` at FF
     - 34.0 ps to 44.3 ps
     -
   * - Recursion slack at SS
     - lane 0 +303.6 ps, lane 1 +299.6 ps
     -
   * - Setup slack at SS, hold slack at FF
     - +88.0 ps (the new outlier counter), +6.2 ps
     -
   * - Scan chain length
     - 1359 flops on chains 0, 3, 6, 9 and 12, 1360 on chains 1, 2, 4, 5, 7, 8, 10, 11 and 13, 1356 on chain 14, 103 on chain 15
     -
   * - Inverting scan chains
     - 0, 3, 6, 9, 12 and 15
     -
   * - Power in the workload run at SS
     - 40.75 mW, with the SRAM estimates
     -
   * - Static IR drop from the M9 pins, the block's share
     - VDD 1.49% (9.37 mV), VSS 1.54% (9.70 mV), at histogram SRAMs
     - 2%

Releases 1.1.1 and 1.2.1
------------------------

Releases 1.1.1 and 1.2.1 are the hand-off parts: release 1.1.1 at 800 MHz and release 1.2.1 for the chip's faster part at 1 GHz. Each is a new layout with the mends of five faults of the earlier layouts, which *Pershore-FPC releases* lists under Faults of the earlier layouts. Both passed their whole sign-off in run 42 (``make r111_signoff``, ``make r121_signoff``).

These are the same as in the earlier layouts:

- the die (209.36 x 132.57 um), the ports, every pin's layer, shape and place, and the pin order, which sign-off's ``frozen`` check holds equal to release 1.0's routed DEF, and the macro places
- the registers, ``ID`` (0x5046_0112 for release 1.1.1, 0x5046_0122 for release 1.2.1), the port budgets in ps with the same driver and load, and the 16 scan chains with their ports
- release 1.1.1 has the second low-power layout's clock gates and output paths, so its scan outputs invert as that layout's do; release 1.2.1 has revision B's spare groups, 96 of 22 cells

These differ at the chip:

- The supply pins are 21 VDD and 22 VSS straps on M9, 2.0 um wide, one of each net every 6.0 um, and the chip feeds them from its bumps as given under Power. The LEF gives every strap.
- The lanes' input beats wait in one shared pool of 22 beats, so a lane takes one value a cycle while the other lane stops at its chunk end (*Pershore-FPC interface*, section Input stream).
- ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are low from the third edge of their clock after their reset pin falls, a register reset of two ``reg_clk`` cycles no longer hands the next access an old acknowledge, a dropped beat reaches ``DROP_COUNT`` within the four cycles that the interface gives, and a ``START`` is taken only when ``CTRL.ACTIVE`` reads 0, so one written while a job's last beats wait at the output is ignored.
- The constraints come as one file a mode and corner (``pershore_fpc_func_ss.sdc`` and so on), since the port delays name the register nearest the tree's mean arrival at each corner, and the sign-off picks it for each corner.
- The scan chains' order and lengths are each layout's own: release 1.1.1 has fifteen chains of 1,352 or 1,353 flops and one of 103, release 1.2.1 fifteen of 1,365 or 1,366 and one of 103. Test patterns must be made for each.

.. list-table::
   :header-rows: 1

   * - Figure (run 42)
     - Release 1.1.1 at 800 MHz
     - Release 1.2.1 at 1 GHz
   * - Setup at SS, hold at FF, inside the block
     - +76.2 ps, +7.7 ps
     - +92.4 ps, +6.9 ps
   * - Output ports, setup at SS and hold at FF
     - +448 ps, +42 ps
     - +217 ps, +40 ps
   * - Insertion delay of ``clk`` at SS, at FF
     - 188.9 to 333.4 ps, 121.3 to 205.6 ps, latest at lane 0's histogram SRAM ``wclk``
     - 195.8 to 336.1 ps, 125.0 to 209.1 ps, latest at lane 1's histogram SRAM ``rclk``
   * - Insertion delay of ``reg_clk`` at SS, at FF
     - 57.4 to 70.6 ps, 34.1 to 42.1 ps
     - 58.9 to 72.6 ps, 35.5 to 44.4 ps
   * - Port register skew at SS, clock slew at TT
     - 9.4 ps, 34.5 ps
     - 11.4 ps, 31.8 ps
   * - Worst clock-to-output in the SS model
     - 448.7 ps at ``scan_out[0]`` (``clk``), 241.9 ps at ``reg_rdata[16]`` (``reg_clk``)
     - 416.1 ps at ``m_axis_tvalid`` (``clk``), 216.3 ps at ``reg_rdata[27]`` (``reg_clk``)
   * - Power in the workload run at SS, SRAM estimates included
     - 33.93 mW
     - 48.11 mW
   * - Idle power apart from the SRAM estimates (own run)
     - 1.846 mW
     - not measured
   * - Static IR drop on the bump feed, VDD and VSS
     - 1.286% (8.1 mV), 1.249% (7.87 mV)
     - 1.601% (10.1 mV), 1.550% (9.76 mV)
   * - Threshold voltage of placed logic cells
     - RVT 96.73%, LVT 1.27%, SLVT 2.01%
     - LVT 98.17%, SLVT 1.83%

The views (``build/r111/views/``, ``build/r121/views/``) pass every item of the views check, and read back the sign-off's setup at SS and hold at FF as at sign-off (run 42).

The second low-power layout of release 1.1
------------------------------------------

The second low-power layout was the 800 MHz hand-off part until release 1.1.1. It is the first low-power layout with its fine clock gates moved behind the lane gates, gates on the stream units' data registers and fixed output paths, laid out again in the same slot. Function, registers, ``ID`` (0x5046_0112), ports and scan ports are release 1.1's, and it replaces either earlier layout of release 1.1 at the chip without a floorplan change.

These are the same as in release 1.1 and the first low-power layout:

- the die (209.36 x 132.57 um), the ports, every pin's layer, shape and place, and the pin order, which sign-off's ``frozen`` check holds equal to release 1.0's routed DEF
- the macro places, the M9 supply straps, which are the supply pins, and the feed requirement under Power
- the registers, the reset behaviour, the port budgets in ps with the same driver and load, and the 16 scan chains with their ports

These differ at the chip:

- Idle, with both lanes between jobs and both clocks running, the block draws 1.82 mW apart from the SRAM estimates, against 2.96 mW for the first low-power layout and 3.66 mW for release 1.1, by the project's own power run (run 33). With the estimates, which assume full activity, that is 15.82 mW.
- Power in the workload run at SS is 33.33 mW against 33.77 mW for the first low-power layout and 40.75 mW for release 1.1, with the same SRAM estimates (14 mW).
- The block has 117 clock gates. The lane FIFO entries, the predictor's row words and the packer's word entries hang from their lane's gate, so these flops sit behind two gates, as the code-table banks do. The stream units' head, skid, output and spare data registers have a gate each on the free clock. ``test_mode`` opens every gate, so shift behaves as before.
- Every output, the scan outputs included, is driven from its flop's QN through one ``INVx2`` LVT and one ``BUFx3`` SLVT. The scan outputs therefore gain an inversion against the first low-power layout: chains 2, 4, 7, 9, 12 and 14 invert from ``scan_in`` to ``scan_out``, and the others do not. The chains' order and lengths are the new placement's, so neither earlier layout's scan patterns fit.
- ``m_axis_tdata``, ``m_axis_tdest`` and ``m_axis_tlast`` still read zero whenever ``m_axis_tvalid`` is low, from the core reset after power-up on and after a core reset under back-pressure. The output data gate opens for the core reset, because the output registers clear with a synchronous reset.
- The timing models, netlists, SPEF and SDC are the layout's own (``build/lp2/views/``), and the views check passes every item (run 33). Setup at SS is +54.2 ps and hold at FF +9.2 ps inside the block. Output ports have +466 ps of setup at SS and +47 ps of hold at FF, against +344 ps and +51 ps in the first low-power layout.
- 96.7% of the placed logic cells are RVT, 1.3% LVT and 2.0% SLVT. The static IR drop is the block's share from its M9 pins, VDD 1.49% and VSS 1.54%.

.. list-table::
   :header-rows: 1

   * - Figure (run 33)
     - Value
   * - Insertion delay of ``clk`` at SS
     - 196.4 ps to 335.6 ps, latest at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``
   * - Insertion delay of ``clk`` at FF
     - 124.4 ps to 208.1 ps
   * - Insertion delay of the flops behind two gates at SS
     - 197.5 ps to 256.0 ps
   * - Insertion delay of ``reg_clk`` at SS and FF
     - 52.8 ps to 66.2 ps, 33.2 ps to 41.4 ps
   * - Recursion slack at SS
     - lane 0 +90.9 ps, lane 1 +96.4 ps
   * - Port register skew at SS, clock slew at TT
     - 14.8 ps, 34.4 ps
   * - Worst clock-to-output in the SS model
     - 449.4 ps at ``scan_out[14]`` (``clk``), 261.6 ps at ``reg_rdata[18]`` (``reg_clk``)

The low-power layout of release 1.1
-----------------------------------

The first low-power layout was the 800 MHz hand-off part until the second one above. It is release 1.1 laid out again for power, with the same function, registers, ``ID`` (0x5046_0112) and scan ports, in release 1.1's slot, and it replaces release 1.1's layout at the chip without a floorplan change.

These are the same as in release 1.1:

- the die (209.36 x 132.57 um), the ports, every pin's layer, shape and place, and the pin order, which sign-off's ``frozen`` check holds equal to release 1.0's routed DEF
- the macro places, the M9 supply straps, which are the supply pins, and the feed requirement under Power
- the registers, the reset behaviour, the port budgets in ps with the same driver and load, the 16 scan chains and the scan ports

These differ at the chip:

- Power in the workload run at SS is 33.77 mW against 40.75 mW, with the same SRAM estimates (14 mW). Leakage is 1.09 mW against 1.95 mW. Idle, with both lanes between jobs and the clocks running, the project's own power run reads 16.96 mW against 17.66 mW, because the new gates' clock pins on the trunk keep switching (run 28).
- The static IR drop is the block's share from its M9 pins, VDD 1.49% (9.36 mV) and VSS 1.54% (9.70 mV), as in release 1.1.
- 97% of the placed logic cells are RVT, 1.2% LVT and 1.8% SLVT, against 98% LVT in release 1.1.
- The block has 113 clock gates where release 1.1 has 9. The 104 new ones gate the lane FIFO entries, the predictor's row words and the packer's word entries, and each hangs from the free clock beside the lane gate, so no flop sits behind two gates. ``test_mode`` opens every gate, so shift and the chains behave as in release 1.1, but the chains' order and lengths are the new placement's and release 1.1's scan patterns do not fit.
- The timing models, netlists, SPEF and SDC are the low-power layout's own (``build/lp/views/``). Setup at SS is +38.4 ps and hold at FF +6.2 ps inside the block. Output ports have +344 ps of setup at SS and +51 ps of hold at FF, against +381 ps and +42 ps in release 1.1.
- The views check once read the SS model's clock-to-output arc of ``m_axis_tvalid`` 2.8 ps below the block's own timing. The check looked the arc up without the pin's own capacitance, and with it the model agrees within 0.35 ps (run 31), so the model is right as handed off and the top needs no margin on that port.

.. list-table::
   :header-rows: 1

   * - Figure (run 28)
     - Value
   * - Insertion delay of ``clk`` at SS
     - 172.1 ps to 303.8 ps, latest at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``
   * - Insertion delay of ``clk`` at FF
     - 111.5 ps to 189.0 ps
   * - Insertion delay of ``reg_clk`` at SS and FF
     - 53.0 ps to 66.3 ps, 32.3 ps to 40.2 ps
   * - Recursion slack at SS
     - lane 0 +153.9 ps, lane 1 +87.9 ps
   * - Port register skew at SS, clock slew at TT
     - 6.7 ps, 29.4 ps
   * - Scan chain length
     - 1359 or 1360 flops on chains 0 to 14, 103 on chain 15

Its whole die has been through the sign-off's DRC as for releases 1.1 and 1.2 (run 30, below).

The 1 GHz grade
---------------

The 1 GHz grade is release 1.1 implemented again from synthesis with ``clk`` at 1.0 ns, for the chip's faster part. It has the same function, registers and ``ID`` (0x5046_0112) as release 1.1, and it fits the same slot, so the chip can take either grade without a floorplan change.

These are the same as in release 1.1:

- the die (209.36 x 132.57 um), the ports, every pin's layer, shape and place, and the pin order, which sign-off's ``frozen`` check holds equal to release 1.0's routed DEF
- the M9 supply straps, which are the supply pins, and the feed requirement under Power
- the registers, the reset behaviour, the scan ports and the 16 chains, and the port budgets in ps with the same driver and load

These differ at the chip:

- The timing models are the grade's own (``build/1g/views/``). Paths inside the block were rebuilt, so every arc differs from release 1.1's, and the top must not mix the two grades' views.
- ``clk`` is 1.0 ns with 30 ps of setup uncertainty, and the reset pins and the crossings are bounded to 1.0 ns inside the block. The grade is signed off at 1 GHz only. It has not been timed at 800 MHz, where its setup margins can only grow.
- Output ports have +283.1 ps of setup at SS and +40.2 ps of hold at FF, against +380.7 ps and +41.6 ps in release 1.1. The port registers lie within 7.1 ps of the mean clock arrival.
- Power in the workload run at SS is 50.41 mW, with SRAM estimates of 6.25 mW a plane SRAM and 2.5 mW a histogram SRAM at 1 GHz. Leakage is 1.94 mW, as in release 1.1.
- The block's share of static IR drop is 1.57% on VDD and 1.56% on VSS, from the M9 pins. Below M9 the grid differs from release 1.1's only over the histogram SRAMs, where two M8 straps of one supply run on to a second M9 strap.
- SLVT is 1.69% of the placed logic cells, against 1.67% in release 1.1, so the chip's leakage budget for the block hardly changes.

.. list-table::
   :header-rows: 1

   * - Figure (run 17)
     - Value
   * - Setup slack at SS, hold slack at FF
     - +94.7 ps (through a histogram SRAM, an estimate), +7.4 ps
   * - Insertion delay of ``clk`` at SS
     - 183.5 ps to 313.5 ps, latest at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``
   * - Insertion delay of ``clk`` at FF
     - 116.2 ps to 192.9 ps
   * - Insertion delay of ``reg_clk`` at SS, FF
     - 48.5 ps to 60.7 ps, 31.0 ps to 38.2 ps
   * - Recursion slack at SS
     - lane 0 +121.8 ps, lane 1 +145.2 ps
   * - Worst clock-to-output in the SS model
     - 392.0 ps at ``scan_out[1]`` (``clk``), 233.4 ps at ``reg_rdata[23]`` (``reg_clk``)

The grade's views read back +94.7 ps of setup at SS and +7.4 ps of hold at FF, as at sign-off (``runs/18_grade_release.rst``).

Revision B of the 1 GHz grade
-----------------------------

Revision B is the 1 GHz grade laid out again with 96 groups of spare cells through the core, so that a later fix can be made in the metal and via layers alone. The chip takes it in the same slot as the grade's first layout.

These are the same as in the grade's first layout:

- the function, the RTL, the registers and ``ID`` (0x5046_0112), and the synthesized netlist
- the die, the ports, every pin's layer, shape and place, and the pin order (``frozen`` against release 1.0's routed DEF)
- the M9 supply straps and the grid below them, and the feed requirement under Power
- the reset behaviour, the scan ports and the 16 chains, and the port budgets

These differ at the chip:

- The timing models are revision B's own (``build/1g_spares/views/``), since every cell was placed again, and the top must not mix them with the first layout's.
- The core chains are 1,372 or 1,373 flops long, 13 more than in the first layout, because the 192 spare flops are chained. A scan pattern set for the first layout does not fit revision B.
- Output ports have +283.5 ps of setup at SS and +35.9 ps of hold at FF, against +283.1 ps and +40.2 ps. The port registers lie within 3.6 ps of the mean clock arrival.
- Power in the workload run at SS is 50.94 mW, 0.53 mW more, mostly in the clock tree and the spare flops' clock pins. Leakage is 1.97 mW. The IR drop is unchanged at 1.57% on VDD and 1.56% on VSS.
- ``build/1g_spares/views/pershore_fpc_spares.tsv`` lists every spare cell with its master, group and place, for a metal-only fix.

.. list-table::
   :header-rows: 1

   * - Figure (run 20)
     - Value
   * - Setup slack at SS, hold slack at FF
     - +111.3 ps, +7.4 ps
   * - Insertion delay of ``clk`` at SS
     - 191.2 ps to 327.3 ps, latest at ``gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk``
   * - Insertion delay of ``clk`` at FF
     - 122.9 ps to 205.2 ps
   * - Insertion delay of ``reg_clk`` at SS, FF
     - 47.5 ps to 59.6 ps, 30.1 ps to 37.4 ps
   * - Recursion slack at SS
     - lane 0 +124.2 ps, lane 1 +145.6 ps
   * - Worst clock-to-output in the SS model
     - 404.6 ps at ``scan_out[1]`` (``clk``), 232.5 ps at ``reg_rdata[23]`` (``reg_clk``)

Revision B's views read back +111.1 ps of setup at SS and +7.3 ps of hold at FF, against +111.3 ps and +7.4 ps at sign-off.

Release 1.2 on revision B
-------------------------

Release 1.2 was the 1 GHz hand-off part until release 1.2.1. It is revision B with ``DROP_COUNT`` cleared by a write, made in the metal and via layers alone from revision B's spare cells. The chip keeps revision B's base layers and makes again only the changed signal masks.

For software:

- ``ID`` reads 0x5046_0122, release field 2. Software that clears the count must check the release first, because a block before 1.2 acknowledges the write and ignores it.
- Any write to ``DROP_COUNT`` (0x0010) clears it, whatever the data. Reads never clear it.
- To take the drops of an interval, read ``DROP_COUNT`` and then write it. Beats dropped between the read's core access and the clear are counted in neither and are lost. Software that must account for every dropped beat reads without clearing and takes the difference of successive reads.
- A write while the core is in reset is answered by the register block and discarded, like every core write. The interface note's section "Where requests meet" gives the reset cases.

For the chip:

- The masks M1 to M7 and V1 to V6 are made again. Every base layer, M8, M9, V7 and V8 are revision B's (``frozen`` in run 23). ``build/drop_clear/views/pershore_fpc_masks.tsv`` lists the shapes removed and added on each layer.
- The block takes revision B's slot. The die, the ports, every pin's layer, shape and place, the pin order, the M9 straps and the grid are revision B's, and the abstract equals revision B's pin for pin.
- The timing models, netlists, SPEF and SDC are 1.2's own (``build/drop_clear/views/``). The figures below are revision B's to the tenth of a ps, because the change adds no path that is worse than the block's worst.
- The scan chains and their lengths are revision B's, so revision B's scan patterns still fit. The used spare flop keeps its chain place, and only the values it captures differ.
- ``pershore_fpc_patch.tsv`` lists the nine spares used and the 37 moved pins, and ``pershore_fpc_spares.tsv`` every spare with the gate of the patch that uses it.
- The sign-off DRC and 37 further draws checked all 39 windows of 10 um that the changed nets touch, with no marker in a judged rule (run 23).

.. list-table::
   :header-rows: 1

   * - Figure (run 23)
     - Value
   * - Setup slack at SS, hold slack at FF
     - +111.3 ps, +7.4 ps
   * - Worst new path, setup at SS, hold at FF
     - +195.6 ps (core reset through the new reset nets), +32.6 ps (the select flop's D)
   * - Insertion delay of ``clk`` at SS
     - 191.2 ps to 327.3 ps, latest at ``gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk``
   * - Recursion slack at SS
     - lane 0 +124.2 ps, lane 1 +145.6 ps
   * - Power in the workload run at SS, static IR drop
     - 50.94 mW, VDD 1.57% and VSS 1.56%
   * - Worst clock-to-output in the SS model
     - 404.6 ps at ``scan_out[1]`` (``clk``), 232.6 ps at ``reg_rdata[23]`` (``reg_clk``)

Release 1.2's views read back +111.1 ps of setup at SS and +7.3 ps of hold at FF, against +111.3 ps and +7.4 ps at sign-off.

DRC of the hand-off layouts
---------------------------

Every one of the die's 294 DRC windows (9.97 x 9.47 um) of both hand-off layouts, releases 1.1.1 and 1.2.1, and of the earlier hand-off layouts, the second low-power layout of release 1.1 and release 1.2, and of the first low-power layout and release 1.1's first layout, has been checked by the sign-off's own ASAP7 DRC, which draws 59 windows a run. Markers of the rules that stock blocks break too are counted by the sign-off apart from the judged ones, and the chip team should expect them in the macro's GDS. The tables are ``runs/43_r111_drc_windows.tsv`` and ``runs/43_r121_drc_windows.tsv`` (the draws of run 45 wrote the same tables), ``runs/35_lp2_drc_windows.tsv``, ``runs/30_lp_drc_windows.tsv``, ``runs/25_outliers_drc_windows.tsv`` and ``runs/26_drop_clear_drc_windows.tsv``, with a row for each window, the draws that checked it and its markers by rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (run 45)
     - Release 1.2.1 (run 45)
     - Second low-power layout (run 35)
     - First low-power layout (run 30)
     - Release 1.1's first layout (run 25)
     - Release 1.2 (run 26)
   * - Windows checked
     - 294 of 294, by 12 draws
     - 294 of 294, by 13 draws
     - 294 of 294, by 15 draws
     - 294 of 294, by 14 draws
     - 294 of 294, by 22 draws
     - 294 of 294, by 45 draws
   * - Markers of judged rules
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Markers of stock rules
     - 288,570 (16 rules)
     - 302,768 (15 rules)
     - 285,255 (16 rules)
     - 284,461 (16 rules)
     - 293,860 (15 rules)
     - 294,521
   * - ``V5.M6.AUX.2``, ``V7.M8.AUX.2``, ``V2.M3.AUX.2``
     - 62,039, 49,902, 46,014
     - 73,112, 49,902, 46,014
     - 59,276, 49,902, 46,014
     - 58,552, 49,902, 46,014
     - 66,436, 49,902, 46,014
     - 65,612, 49,902, 46,014
   * - ``V6.M7.AUX.2``, ``V4.M5.AUX.2``
     - 41,585, 33,268
     - 41,585, 33,268
     - 41,585, 33,268
     - 41,585, 33,268
     - 41,585, 33,268
     - 41,585, 33,268
   * - ``M1.S.2``, ``LIG.S.4-5``
     - 20,428, 20,396
     - 20,630, 20,589
     - 20,533, 20,504
     - 20,531, 20,504
     - 20,539, 20,504
     - 20,734, 20,696
   * - ``M5.W.2``, ``M4.S.5``, ``M5.S.5``
     - 8,317, 5,252, 658
     - 8,317, 6,502, 1,294
     - 8,317, 4,620, 566
     - 8,317, 4,618, 488
     - 8,317, 5,790, 892
     - 8,317, 6,014, 822
   * - ``LIG.LISD.S.7``, ``V0.S.1``
     - 376, 211
     - 1,144, 319
     - 376, 211
     - 376, 207
     - 376, 103
     - 1,144, 295
   * - ``M4.S.3``, ``M4.S.4``, ``V1.S.4``
     - 59, 33, 10
     - 50, 32, 10
     - 42, 20, 10
     - 43, 35, 10
     - 80, 44, 10
     - 69, 39, 10
   * - ``GATE.S.1``
     - 22
     - 0
     - 11
     - 11
     - 0
     - 0

Each window's markers are counted once, in the window that holds their centre. The windows over the plane SRAMs (7,1 and 7,12) hold the most, about 1,580 each, all of them in the V4 to V7 via rules and ``M5.W.2``. ``LIG.LISD.S.7`` and ``V0.S.1`` lie where tie cells abut: the columns of ``TIEHIx1`` cells at each histogram register file in every layout, and in releases 1.2 and 1.2.1 also the tie cells of the 96 spare groups. On the first low-power layout, 11 ``GATE.S.1`` markers lie in window 10,2, where an RVT flop of the builder abuts an RVT filler, the second has 11 in window 9,2, and release 1.1.1 has 11 in each of windows 9,2 and 12,13. These rules are broken by stock blocks too, and the sign-off does not judge them. A chip deck that judges them will find them in the macro. Release 1.0, the grade's first layout and revision B were sampled only (59 windows a draw) and are superseded by releases 1.1 and 1.2.

Rebuilding the views
--------------------

The views must come from the routed database that sign-off judged, so they are built after the sign-off in the same build folder:

.. code-block:: sh

   make outliers_signoff
   make outliers_views

For the hand-off parts the same is ``make r111_signoff`` and ``make r111_views`` for release 1.1.1, and ``make r121_signoff`` and ``make r121_views`` for release 1.2.1. For release 1.0 it is ``make signoff``, ``make views`` and ``make report``, for the 1 GHz grade ``make grade_1g_signoff`` and ``make grade_1g_views``, for its revision B ``make grade_1g_spares_signoff`` and ``make grade_1g_spares_views``, for release 1.2 ``make drop_clear_signoff`` and ``make drop_clear_views``, for the second low-power layout of release 1.1 ``make lp2_signoff`` and ``make lp2_views``, and for the first one ``make lp_signoff`` and ``make lp_views``.

Open items
----------

Releases 1.1.1 and 1.2.1, the hand-off parts, are signed off (run 42, ``SIGNOFF PASS`` with ``--record``, and run 44, ``SIGNOFF PASS`` under the release bars from a clean checkout of commit ``f0f6ff5`` with the same figures and routed DEFs). Their views pass every item of the views check. Release 1.2.1's placement check leaves one item of the project's own open, the core's use with its spare cells at 55.2% (``tb/pending``), and its hold at FF is +6.9 ps on a scan input's path, so flat timing at the top may read a few ps less. Every DRC window of both has been checked by the sign-off's DRC with no marker in a judged rule (run 45, ``make r111_drc_die`` and ``make r121_drc_die``).

The second low-power layout of release 1.1 is signed off (run 33, ``SIGNOFF PASS`` with ``--record``, and the release run 34 from a clean checkout) and was the 800 MHz hand-off part until release 1.1.1. Its views read back and their check passes every item. Its setup at SS is +54.2 ps and hold at FF +9.2 ps inside the block. The notes below on release 1.1 hold for it too, except the setup figure and the scan outputs' polarity.

The first low-power layout of release 1.1 stays signed off (runs 28 and 29) and buildable. Its views are correct, and the 2.8 ps that its views check reported on ``m_axis_tvalid`` was the check's own error (run 31).

Release 1.1 is signed off (run 13, ``SIGNOFF PASS``, and the release run 14 from a clean checkout of commit ``fda3087``), and no item is open. Its views read back clean (``runs/14_outliers_release.rst``). What the chip team should still know:

- Hold at FF is +6.2 ps inside the block, on a 1.0 scan path, and flat timing at the top may read a few ps less.
- Setup at SS is +88.0 ps, on the new outlier counter, where 1.0 had +262 ps.
- The timing models' clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as it does any cell's.
- Shift mode is not read back from the models, because the clock gates pass no edge with ``test_mode`` at 1 in the models' timer. Sign-off timed shift on the block itself.
- The abstract has not yet been placed in a top, and the physical netlist has not been through LVS at the top.

Paths through the SRAMs, the SRAM power and the IR drop remain estimates, as given under Estimates.
