Pershore-FPC design plan
========================

Pershore-FPC is the error-bounded floating-point compressor of the storage offload processor, built as an ASAP7 hard macro that closes at 800 MHz at SS, 0.63 V, 100 C with 5% OCV. The chip carries two copies, one per host port. Each copy takes blocks of 16 x 16 x 16 FP32 values on one AXI4-Stream port and sends bit-packed packets out on another, with every value within a per-job bound 2^k of its input. The ports, registers and stream format are specified in the Pershore-FPC interface note, and this plan covers how the block is built.

The block is one flat level, ``pershore_fpc``. We planned it at about 50,000 placed cells, and that estimate was low. The first synthesis (run 00) gave 77,259 cells, and the third whole sign-off (run 07, commit ``3713581``) synthesized 77,280 cells and placed 91,147, taps and fill not counted. The estimate undercounted the two 64-entry code tables of each lane and the code builder's storage, so run 00 had 20,448 registers and about 57,000 logic cells around them, most of those in the table writes and lookups (First synthesis and the lane count, section Lane count). At this size and with four SRAMs the block still fits one flat run of the flow and of sign-off. The lanes share the code builder and the output arbiter over wide buses, so a partition per lane would put boundary budgets on the paths that are already tight.

Data path
---------

The lane count is the parameter ``LANES`` (2). Every lane runs the same pipeline on one value a cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Work
   * - Input
     - ``fpc_axis_in``
     - input register with registered ready, TDEST decode, drop rule, push of the beat into its lane FIFO
   * - Lane FIFO
     - ``fpc_lane_fifo``
     - twelve beats, one value out a cycle in raster order
   * - Control
     - ``fpc_lane``
     - job state, value position, pop decision, chunk-end wait, job end
   * - Convert
     - ``fpc_fp2fix``
     - FP32 to 32-bit fixed point with LSB 2^k / 16, round to nearest even, special and range flags
   * - Predict
     - ``fpc_predictor``
     - neighbour fetch, the six-term partial sum ``P`` and ``D = X - P``
   * - Quantize
     - ``fpc_quantizer``
     - the one-cycle recursion: residual, code, outlier decision, reconstruction
   * - Count
     - ``fpc_histogram``
     - read-modify-write of the 64-bin histogram, copy and clear at each chunk end
   * - Encode
     - ``fpc_encoder``
     - two code tables, 64-to-1 lookup of codeword and length
   * - Pack
     - ``fpc_packer``
     - codewords, outliers and the length header packed into 128-bit words
   * - Build
     - ``fpc_code_builder``
     - shared: the length-limited canonical Huffman code of each lane's chunk
   * - Output
     - ``fpc_axis_out``
     - round robin over the lanes' packer FIFOs onto the output
   * - Registers
     - ``fpc_regs``
     - the register port in the ``reg_clk`` domain and the crossings into the core

Wrappers hold every cell that is not plain logic: ``fpc_plane_ram``, ``fpc_hist_ram``, ``fpc_clock_gate``, ``fpc_sync`` and ``fpc_reset_sync``.

Flow control
~~~~~~~~~~~~

The lane pipeline never stalls once a value has left the FIFO. Every stage advances every cycle with a valid bit, and the lane controller decides in one place whether to take the next value. It takes one when the job has values left, the FIFO holds one, the packer can absorb everything already in flight, no chunk end is pending, and, at the start of a chunk that uses a built code, that code is in its table. Back-pressure from the output therefore never reaches the recursion, and the recursion stage has no enable in its feedback path.

Prediction and the recursion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``a`` the west neighbour, the prediction is ``pred = a + P`` with ``P = N + T - NW - WT - NT + NWT``. Every term but ``a`` is known at least 15 values ahead, so ``P`` and ``D = X - P`` are formed in earlier stages. The recursion stage computes ``r = D - a``, the code ``q``, the outlier decision and the reconstruction, and feeds the reconstruction straight back as the next ``a``. Its reconstruction is ``X - e``, where ``e = r - 16 q`` lies in [-8, 8] and depends only on the low four bits and the sign of ``r``, so the candidates for the upper bits of the reconstruction are prepared a stage earlier. This stage is fixed at one cycle by the format and is the first path to close.

Neighbour storage per lane:

- The current plane's previous row (16 values) and the value before it are held in flops.
- The previous plane is held in the 128 x 64 single-port plane SRAM, two values a word. A word is read for the pair (x, x + 1) before the new pair of the current plane is written over it, so the port alternates reads and writes and is busy every cycle at full rate.
- The previous plane's previous row (NT and NWT) is a second 16-value row in flops, loaded from the SRAM reads of the row before, because the SRAM is overwritten in place.
- Plane 0 of each block takes zeros for every previous-plane term, so the SRAM never needs clearing.

Histogram and code
~~~~~~~~~~~~~~~~~~

A chunk is eight blocks of one lane, 32,768 values. The 64 symbols (codes -31 to +31 and the escape) are counted in the lane's 32 x 46 two-port SRAM, two 23-bit bins a word. Counting is a read-modify-write every cycle, with a bypass from the write stage for back-to-back hits on one word. The kit's model of this SRAM ORs its write data and ignores the mask, so ``fpc_hist_ram`` is simulated with a model of our own.

At the end of each chunk the lane copies its 32 words into its snapshot bank in the builder and writes zeros, in at most 47 stall cycles including the pipeline's latency. The same clear follows every core reset and the last chunk of every job, so no count survives from power-up or from an earlier job. When the code built from a chunk would never be used (the job ends within two chunks) the copy is skipped and only the clear is done.

The builder takes each bin as its count plus one, so every symbol gets a codeword. It sorts the weights, builds the Huffman tree with leaf-first ties, limits the depth to 15 by moving leaves between depths, hands the lengths out in sorted order and assigns canonical codewords, exactly as the interface note gives. One sequential engine serves all lanes in turn. The code built from chunk n encodes chunk n + 2, and chunks 0 and 1 of a job use the fixed six-bit code, which each table holds as a flag set at job start. A table is written only after the encoder has left the last chunk that uses it, so a finished code waits in the builder, one per lane, while the output holds the lane back. The builder's cycle budget is a small fraction of a chunk, so a lane never waits for a code in steady state.

Jobs, framing and output
~~~~~~~~~~~~~~~~~~~~~~~~

A job is a run of blocks on one lane under one bound, started by a register write that samples the bound and the block count. The job stays active until its last output beat has been taken and its histogram cleared. A start on an active lane is ignored, and input beats beyond the block count are dropped and counted, like beats for an idle lane or for no lane. A lane that cannot take a beat holds ``s_axis_tready`` low for all lanes, so each FIFO holds twelve beats, enough for the other lane to run through a 47-cycle chunk stall when the source interleaves the lanes in runs of at most eight beats.

Each block leaves as one packet with TDEST set to its lane and TLAST on its last beat. The first packet of each chunk starts with the 64 code lengths, so a decoder needs no builder of its own.

Throughput
~~~~~~~~~~

Each lane takes one value a cycle except during its chunk-end stall. With two lanes that is 2 x 32,768 / (32,768 + 47) values a cycle, 1.598 Gvalues/s at 800 MHz. The worst case on the output is an outlier every cycle on every lane, 2 x 47 bits, which fits the 128-bit output.

The testbench's workload run measures ``values_per_kcycle`` (the sum over the lanes of values taken per cycle from each lane's first taken beat to its last, times 1000) with three chunks a lane, the lanes started half a chunk apart, the source interleaving in runs of eight beats and the output always ready, and ``chunk_stall_cycles`` from the lanes' ``STALL`` registers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - 37.5 ps (3%)
     - 10 ps
   * - ``reg_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 150 ps (3%)
     - 10 ps

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 by case analysis and both clocks run at 100 MHz. ``test_mode`` enables every clock gate. The internal resets come from the stretch counters' output flops, which are scan flops, so scan patterns control the resets without a bypass around the synchronizers. The 16 scan chains are 15 in the core domain and one in the register domain, so no chain changes clock, and synchronizer flops stay out of the chains.

The register domain reaches the core through four-phase request and acknowledge handshakes on two-flop synchronizers, with the request's address and data held stable until the acknowledge and the read data held the same way back. These data flops have no reset, so a reset of one side can end a handshake early but never delivers a value that was not written. Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core period, 1.25 ns.

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins. Each passes a reset synchronizer in its own domain, and the logic behind it resets synchronously, since ASAP7 scan flops have no asynchronous reset. The core's internal reset is stretched to at least 32 core cycles (40 ns), longer than the register block takes to see it through its own synchronizer (at most three ``reg_clk`` cycles, 15 ns) and to withdraw an open request, so a request raised just before a short core reset is never executed after it. The register domain's reset is stretched to four ``reg_clk`` cycles, and the register block starts no crossing until the core's acknowledge of the last one is low. No port accepts a transfer while the logic behind it is in reset.

Floorplan
---------

The outline is a rectangle of 1.6:1, long side east-west, sized for 53% utilization at the start of placement from the synthesized cell and SRAM area. The synthesized netlist of the frozen RTL (commit ``44a4107``) holds 11,506 um2 of standard cells, and 12,996 um2 once every flop is counted at the area of the scan flop that replaces it. The four SRAMs add 927 um2. At 53% that asks for a core of 26,270 um2, which at 1.6:1 and on the row and site grid is 205.04 x 128.25 um (26,296 um2). The die adds 2.16 um on every side for the pins and measures 209.36 x 132.57 um. With the tap cells the utilization at the start of placement is 53.3%.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 205.04
     - 128.25
     - 26,296
   * - Die
     - 209.36
     - 132.57
     - 27,755

Data flows west to east: the input stream enters on the west edge, the output leaves on the east edge, and the register port, the clocks, the resets and the test pins sit on the south edge, east of lane 1's SRAMs.

Lane 0 takes the north half and lane 1 the south half, as mirror images about the east-west centre line, each in the order FIFO, convert, predict, quantize, count, encode, pack. Each lane's plane SRAM (16.72 x 21.6 um) stands against its half's outer edge about a third of the way in, next to the predictor, and its histogram SRAM (6.08 x 16.8 um) against the same edge east of it, near the builder. Both have their pins on the west edge, facing the logic that drives them, and lane 1's are mirrored about the x axis (MX) so that the pins stay west. Every SRAM has a placement halo with room for hold buffers at its pins. The code builder sits at the centre between the lanes' histogram SRAMs, the output arbiter at the east centre, and the register block at the south near its pins.

Clock and power
---------------

``clk`` enters at the south centre. The tree is routed on M5 to M7 only, with its upper levels on M6 and M7, from a trunk up the centre line. Clock buffers and clock gates are SLVT and count against the SLVT share. The insertion delay to every flop and SRAM clock pin must stay at or under 350 ps at SS, since both neighbours balance against it. The SRAM clock pins hang on the register tree. Clock gates sit per lane, per code table and in the builder, and are the only cells between the trunk and the leaves other than buffers. ``reg_clk`` feeds only the register block.

Signals use M1 to M7, and the router starts at M2, so M1 carries only the cells' own shapes. Power uses only the M1 and M2 rails and a mesh on M8 and M9, where the supply pins are. Vertical M8 straps (0.62 um) cross the rails every 12 um for each net, and over every SRAM every 3.24 um, so that each M4 supply stripe of a histogram SRAM is reached at two points. Horizontal M9 straps are the block's supply pins: on the hand-off parts, releases 1.1.1 and 1.2.1, they are 2.0 um wide with one of each net every 6.0 um (21 VDD and 22 VSS straps), and on the earlier layouts 1.6 um wide every 10.8 um. Every via stack from the rails and the SRAM stripes to M8 has at least five cuts on every level, since a single-cut stack from M8 to M4 is about 46 ohm and would drop more than 2% at a plane SRAM's current. The kit's own V5 rule gives one cut at these widths, so the grid uses a V5 via of our own with five cuts, each exactly as tall as the M6 landing.

Static IR drop must stay within 2% of the supply on each rail, with 5 mW for each plane SRAM and 2 mW for each histogram SRAM at 800 MHz (both estimates). The drops of the chip and the block add, so the 2% is split between the two levels, from a feed that the chip can provide. For each supply the chip runs a bump column over the block every 50 um, with the VDD and VSS columns 25 um apart; each column is an 18 um Pad strap over 16 um bump pads, with a V9 array onto every M9 strap of its own supply that it crosses. The chip's part of the drop is the short path from each bump through its pad and Pad strap to those V9 arrays, while the block's runs through nine metal layers to every cell, so the block takes the larger share: 1.7% for the block and 0.3 points for the chip. At 1 GHz the block draws about 76 mA, about 19 mA for each of a supply's four columns, so the chip's 1.9 mV holds while each column stays under about 0.1 ohm from its bumps to its V9 arrays. The sign-off feeds both supplies alike at the V9 arrays of that feed (777 VDD and 792 VSS points) and holds the block to its 1.7% (``ir_drop_pct`` in each hand-off configuration). On that feed the straps of the earlier layouts read far more (run 10: 5.53% and 11.87% on a 50 um bump grid), so the hand-off parts have the wider and denser M9 straps given above, and read 1.286% and 1.249% (release 1.1.1) and 1.601% and 1.550% (release 1.2.1) in run 42. The integration notes state the feed as a requirement on the chip. The earlier layouts were judged with both supplies fed along their M9 pins and the whole 2% given to the block; the release notes name this as a fault of those layouts.

LVT is used without restriction. SLVT is held to 32% of cells for the chip's leakage budget, so it goes only on the clock tree, the recursion, the lookups and the code swap.

Release 1.1: outlier count, as a functional ECO
-----------------------------------------------

Release 1.1 adds one function to the signed-off block, a count of the outliers in each lane's job. Software needs to see how many values of a job went out verbatim, because each costs its escape codeword and 32 bits, and a bound that is too tight shows first as outliers. We add the count as a functional ECO on the routed database of release 1.0, so the rest of the layout keeps its sign-off. The faults found in the first version of this plan (E1 to E6) are in the design review, section Release 1.1, and their fixes are part of what follows.

Register
~~~~~~~~

Each lane gets a read-only core register ``OUTLIERS`` beside ``STALL``. It is reached through the register crossing and read through the same core read path. The count is 28 bits wide, enough for the largest job without wrapping. An accepted ``START`` and the core reset clear it as they clear ``STALL``, and a register reset alone leaves it. ``ID`` gains a release field, because 1.0 reads 0 at the new addresses and a driver must be able to tell that 0 from a count. The interface note gives the addresses, fields and values (sections Registers and Resets).

Count point and clocking
~~~~~~~~~~~~~~~~~~~~~~~~

We count at the lane's symbol after the quantizer's output register, where symbol 63 leaves for the histogram and the encoder. A detect gate on the registered symbol and its valid bit enables the counter, and nothing is added inside the one-cycle recursion. Every value of a job passes this point before its last packet leaves, so the count is final when ``CTRL.ACTIVE`` reads 0.

The counter runs on the lane's gated clock branch that clocks ``STALL``. That gate is open in the cycle of an accepted ``START`` and through the core reset, so the clear always gets its edge. On a branch whose gate opens an edge after the ``START`` pulse, the counter would keep the last job's count when the lane had been idle (E1). No clock gate is added.

Frozen design
~~~~~~~~~~~~~

Release 1.0 stays buildable as it was signed off:

- ``rtl/`` and ``tb/`` hold 1.0 and stay unchanged, and ``make signoff`` still rebuilds the 1.0 database.
- Every RTL or testbench change for 1.1 is a patch in ``eco/``, which make applies to a copy under ``build/``.
- The patched RTL is synthesized with the same synthesis script as 1.0.

From RTL to layout
~~~~~~~~~~~~~~~~~~

The patched synthesized netlist is not placed from scratch. A script copies the fan-in cones of the new registers, and of the two read terms below, into a copy of the 1.0 routed database. Register names match between the two netlists but gate and net names do not, so the script joins each copied cone to the 1.0 design at the registers of the same name.

The read mux is frozen, so the two changed read terms are kept nets in the patched RTL:

- ``outliers_read``, the 28 ``OUTLIERS`` read bits gated by the core access
- ``release_read``, the read condition of ``ID``

Each term repeats the load condition of the read data flops it feeds, so an OR into their data input is exact. Each term therefore reaches the layout as its copied cone plus one OR gate at each read data flop it changes (``u_regs.core_rdata[27:0]`` and ``u_regs.reg_rdata[4]``), and the 1.0 read mux stays as it is. Copied gates that end up unused are swept. No 1.0 cell is removed or moved.

Placement and scan
~~~~~~~~~~~~~~~~~~

Every 1.0 cell is locked, and the new cells go into fill gaps. Placed next to its loads, lane 0's counter would sit near the core read mux at the south edge, far from any lane 0 clock leaf, and its detect gate would hang a long branch on the symbol nets of the SLVT lookup (E2). Instead:

- The detect gate is placed beside the quantizer's output register.
- The counter is placed beside the clock leaf it takes on the locked tree.
- Only the 28 count bits run to the read mux, and they have a full core period.

The 56 new flops are scan flops. A few go into each core chain that already runs through their lane's half, so the longest chain grows by a few flops and no chain gains a run between the halves (E6).

Routing and hold
~~~~~~~~~~~~~~~~

The router reroutes the nets with a changed pin, and also every 1.0 net whose wires overlap a new cell or block access to its pins. A 1.0 wire on M2 over a fill gap would otherwise short to a new cell or leave one of its M1 pins unreachable (E3).

The new counter flops sit on short paths and may need hold buffers at FF. Hold and scan buffers count as part of the patch, and the run record lists each one. We set no hold target relative to 1.0's slack, and the ECO must meet the 1.0 hold limit in both modes (E4).

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The ECO is signed off with its own configuration, ``signoff/pershore_fpc_outliers.toml``, a variant of the 1.0 configuration ``signoff/pershore_fpc.toml``. It has:

- the same locked limits
- the patched synthesized netlist as its synthesized netlist
- a ``[frozen]`` table that starts from the 1.0 routed database and keeps its ports, pins, pin order, outline and placement, with fill excepted because filler cells are removed and re-inserted around the new cells
- goals of no 1.0 cell moved, no 1.0 cell removed other than fill, no more cells added than the patch's logic plus its hold and scan buffers, and every 1.0 limit met in both modes

The bound on added cells is derived in the ECO's run record, with the other figures of the run.

The 1 GHz grade
---------------

The chip's faster part takes the block at 1 GHz in the same slot. The grade is release 1.1's function, RTL and bench, implemented again from synthesis with ``clk`` at 1.0 ns, in the 1.0 outline with the same ports, pins, pin order and M9 supply straps, so the chip can take either grade without a floorplan change. Releases 1.0 and 1.1 stay as they are and keep rebuilding to the same routed DEFs. The faults found in the first version of this section (G1 to G4) are in the design review, section The 1 GHz grade.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's limits are those of 1.0 with the core clock at 1.0 ns, its setup uncertainty at 30 ps (3%), crossings bounded by one core period (1.0 ns), and the SRAM power estimates scaled with the clock to 6.25 mW a plane SRAM and 2.5 mW a histogram SRAM. These stay as in 1.0:

- ``reg_clk`` at 5 ns, scan shift at 10 ns, hold uncertainty 10 ps at FF
- port budgets of 500 ps on the input stream, 560 ps on the output stream and 2.5 ns on the register port, counted from the mean clock arrival at the registers
- insertion delay of at most 350 ps to every flop and SRAM, SLVT at most 32% of cells, signals on M1 to M7 and power on M8 and M9, static IR drop at most 2% a rail fed over the M9 pins
- the outline (die 209.36 x 132.57 um, core 205.04 x 128.25 um), the floorplan's data flow and macro places, the clock root at the south centre with its trunk on the centre line, and the 16 scan chains
- the registers and ``ID``, since the grade is the same function as release 1.1

The core reset stretch of 32 core cycles is 32 ns at 1 GHz, which still outlasts the register block's view of the reset and the withdrawal of an open request (about 23 ns).

The speed grade is a property of the constraints only. ``constraints/grade.tcl`` holds the core period, its setup uncertainty and the crossing bound of each grade, and both modes' constraints read them, with ``GRADE=1g`` for this grade. The flow runs the same stage scripts on the grade's own build folder, with the grade's settings (``flow/grade_1g_settings.tcl``) read after the flow's own.

Budgets at 1.0 ns
~~~~~~~~~~~~~~~~~

The budgets below start from release 1.1's signed-off figures at 800 MHz (run 13). Port budgets count from the mean clock arrival at the registers, so a port register near that mean keeps the whole budget less the derate on the part of the tree that it does not share with the reference.

.. list-table::
   :header-rows: 1

   * - Path
     - 800 MHz
     - 1 GHz
     - Consequence
   * - Output port, 560 ps outside
     - 652 ps
     - 410 ps for clock-to-Q, port buffer and wire (about 137 ps derated) and the derate on the unshared tree (about 25 ps)
     - about +250 ps with the port registers within the clock check's window of the mean; an early branch would cost about 21 ps of output hold at FF
   * - Input port, 500 ps outside
     - 712 ps
     - 470 ps
     - met by the input flops next to the pins
   * - Lane recursion
     - loop of about 909 ps, +303.6 ps
     - 970 ps less skew
     - about +60 ps with 1.1's cells; the loop takes SLVT and is placed tight
   * - Outlier counter
     - ripple carry of about 1,125 ps, +88.0 ps
     - 970 ps less skew
     - about -155 ps as placed in 1.1, so synthesis at 1.0 ns must build a faster incrementer
   * - Worst other path
     - about 950 ps (+262 ps in 1.0)
     - 970 ps less skew
     - closed by synthesis at 1.0 ns, SLVT within its share and placement; the sink spread of 134 ps is budgeted
   * - Crossings
     - 1.25 ns
     - 1.0 ns
     - qualified data paths stay next to their synchronizers
   * - Cell area at the start of placement
     - 53.5% with 1.1's cells
     - 53% plus or minus 1.5 points
     - about 260 um2 (2%) for synthesis to grow
   * - Power at SS, workload
     - 40.75 mW
     - about 51 mW plus the leakage of added SLVT
     - reported
   * - Static IR drop, worst rail
     - 1.54%
     - about 1.93% if the drop scales with the current
     - the grid below M9 is strengthened at the histogram SRAMs

Area and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed, so the cells may grow by only about 260 um2 before placement starts above 54.5%. Timing is therefore closed first by Vt swaps, which keep the footprint, and by sizing only after the start of placement. SLVT goes first to the clock tree, the recursion, the lookups and the code swap, then to paths that still miss at 1.0 ns, ahead of upsizing. An SLVT NAND2 leaks about six times an LVT one, so every swap shows in the power and IR figures, and the share is measured on the grade's layout.

Pins and macros
~~~~~~~~~~~~~~~

The pins are taken from the pin table of release 1.0's routed DEF, never recomputed from macro places, because the 1.0 floorplan spaces the south pins from the east edge of lane 1's histogram SRAM. Macro places, halos and placement density may then change where the grade's paths ask for it, with the pins unchanged. The sign-off configuration ``signoff/pershore_fpc_1g.toml`` holds ports, pins, pin order and outline against the 1.0 routed DEF in its ``[frozen]`` table.

Power grid
~~~~~~~~~~

The M9 straps are the block's supply pins and stay exactly as in 1.0. They alternate between VDD and VSS every 5.4 um, so each 16.8 um histogram SRAM is crossed by two straps of one supply and one of the other, VSS once over lane 0's and VDD once over lane 1's. At 2.5 mW a histogram SRAM, the supply with one crossing takes 4 mA through one row of V8 cuts and up to 8 um of M8, which the projection puts at about 1.9%. The grade's grid therefore carries that supply's M8 straps over each histogram SRAM past the SRAM's edge to the next M9 strap of the same supply, 0.4 to 0.6 um away, and adds a V8 array there. Everything else in the grid stays as in 1.0, and the change is in the grade's settings only, so 1.0 and 1.1 keep their grid.

Revision B: spare cells
-----------------------

No released layout carries spare cells, so a change after masks would need new base layers. Revision B of the 1 GHz grade carries groups of spare cells through the core, so that the next release (1.2) can change a few gates and flops in the metal and via layers alone. Its RTL, synthesized netlist, constraints, outline, pins, pin order, M9 straps and grid are the grade's. Only placement onward is new: the spare stage takes the grade's global placement, and scan stitching, detailed placement, the clock tree, routing and the ECO stage run again in ``build/1g_spares``.

Groups
~~~~~~

A group holds the cells a late fix most often needs, in LVT at the smallest drive that the cell rules allow (every xp and x1p cell is barred):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - SDFHx1
     - 2
     - a new register, already clocked and in a chain
   * - NAND2x1, NOR2x1
     - 4 each
     - general logic
   * - INVx1, BUFx2
     - 2 each
     - polarity and a short drive
   * - AOI22x1, OAI22x1
     - 2 each
     - a two-way select, or the hold term of an enabled register
   * - XOR2x2
     - 2
     - parity and compare (an XNOR is an XOR and a spare inverter)
   * - TIELOx1, TIEHIx1
     - 1 each
     - the low tie holds every spare input, the high tie is kept for the fix

A group is 22 cells, 9.83 um of row and 2.65 um2. The 96 groups take 254.7 um2, 1.8% of the grade's 14,230 um2 of placed cells.

Grid and reach
~~~~~~~~~~~~~~

The groups stand on a grid of 12 columns by 8 rows over the core, 17.09 um apart east to west and 16.03 um north to south, each at the free stretch of row nearest its grid point. A cell anywhere in the core is then at most 8.5 + 8.0 um from a grid point, and half of each kind's cells lie in either half of the group, so every placed logic cell should be within about 17 um (Manhattan) of a spare of every kind. The spare check holds this to 20 um on the routed layout.

Four grid points fall on lane SRAMs or on the hold room beside the histogram SRAMs' pins (columns 4 and 5 of the first and last grid rows). These groups may fold into up to three stacked rows, and all four then fit in the 4.7 um channel between a lane's plane SRAM halo and the hold room of its histogram SRAM, where the hold buffers of the SRAM pins also stand.

Ties, outputs and flops
~~~~~~~~~~~~~~~~~~~~~~~

- Every spare gate input and every spare flop's D is on its group's low tie. A fix cuts one tie connection and routes the new net. Gate outputs and the high tie are left open.
- Spare gates and ties are ``dont_touch`` and their low tie net too, so repair neither sizes, removes nor buffers them. Every spare is placed FIRM by the spare stage and never moves.
- Spare flops are clocked on the ungated core clock and the tree builder balances them with the other sinks, so the 350 ps insertion limit and the clock checks cover them and a fix needs no clock change. They are not ``dont_touch``, because the tree builder stops on a flop that it may not touch.
- Spare flops are SDFHx1, created before scan stitching, so each is stitched into the chain of its strip like any other flop. The 192 flops add about 13 to each core chain.
- No clock pin is tied, so the flow's unclocked-register check, the insertion check and the scan flush need no exception.

Cost
~~~~

- Area: 254.7 um2. The floorplan check still reads the start of placement, before the spares (53.4%), and reports the utilization with the spares beside it (54.4%, inside the same window of 53% plus or minus 1.5 points).
- Clock power: 192 more ungated sinks, about 1 uW each at 1 GHz, so about 0.2 mW (0.4%).
- Leakage: about 0.02 mW for the 2,112 LVT cells at SS.
- Timing: no path runs through a spare gate. The spare flops' only paths are their scan links in shift mode.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix of up to about 20 gates and 4 flops takes two neighbouring groups. The new cells are taken by cutting their inputs from the group's low tie and routing them to the new nets, and their outputs are routed to the loads. A register with an enable cannot reach a clock gate in metal, so it holds its value through a spare AOI22 or OAI22 ahead of a spare flop's D. The change is made on revision B's routed database, and its sign-off keeps the base layers (``[frozen]`` ``base_layers``) and the M8 and M9 supply layers. ``reports/spare_cells.tsv`` in the build folder lists every spare with its master, group and place.

Sign-off
~~~~~~~~

``signoff/pershore_fpc_1g_spares.toml`` includes the grade's limits, so every grade target holds as it stands, and keeps ports, pins, pin order and outline against the 1.0 routed DEF. The project's checks run on revision B's layout with the spare check among them. Releases 1.0 and 1.1 and the grade's first layout still rebuild from the same checkout to their recorded routed DEFs.

Release 1.2: DROP_COUNT clear, as a metal-only change
------------------------------------------------------

Today ``DROP_COUNT`` is cleared only by a core reset, which ends the jobs of both lanes. Release 1.2 lets software clear it with a write while the lanes run, and changes nothing else. ``ID`` reads 0x5046_0122. It is built in the metal and via layers of revision B's routed layout from revision B's spare cells, so the chip keeps the base layers of revision B and makes only the changed signal masks again. It is the first use of the spares.

Function
~~~~~~~~

Any write to ``DROP_COUNT`` clears the count, whatever the data. A one-bit register ``drop_clear_select`` is loaded at ``core_access`` with the write decode of word address 0x0004, exactly like ``start_select``, so the held address reaches a core flop only through the qualified enable. The pulse ``drop_clear_select && access_done`` joins the count's synchronous reset one core cycle later, well before the acknowledge returns through the ``reg_clk`` synchronizer. A beat dropped in that cycle is not counted. ``RELEASE`` becomes 2 and ``ID_VALUE`` stays as it is, because release 1.1 ORs the release field into the ``ID`` read through the kept net ``release_read``. The RTL is ``eco/drop_clear_rtl.patch`` in ``fpc_regs.sv`` alone, after release 1.1's two patches, and the model, vectors and bench change by ``eco/drop_clear_bench.patch``.

Gate-level patch
~~~~~~~~~~~~~~~~

The patch is the table ``eco/drop_clear_patch.tsv``, written by ``scripts/drop_clear_table.py`` from revision B's netlist and the patched RTL's synthesis. The script finds every existing net it uses by its function over the registers that feed it, checks that the patched synthesis has exactly one new register and that the table's select logic computes the same next state, and cuts the count's reset out of its cone:

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Function
   * - ``drop_decode_n``
     - NAND2x1
     - ``!(core_write && cross_addr[15:2] == 14'h0004)``, from existing decode nets
   * - ``drop_select_next``
     - AOI22x1
     - hold term: ``core_access ? decode : drop_clear_select``
   * - ``drop_select``
     - SDFHx1
     - the register ``drop_clear_select`` (its QN is the select's complement)
   * - ``drop_clear``
     - NOR2x1
     - ``drop_clear_select && access_done``, from both flops' QN
   * - ``drop_reset_nor``, ``drop_reset_buffer``, ``drop_reset``
     - NOR2x1, BUFx2, INVx1
     - the count's reset ORed with the clear, low and high
   * - ``release_nor``, ``release_bit5``
     - NOR2x1, INVx1
     - bit 5 of the read data ORed with ``release_read``

Of the 150 cells in the count's fan-in cone, 106 feed only the count. The 35 pins of those cells that read the core reset move to the new reset nets of the same polarity (27 low, 8 high), so the count sees ``rst || drop_clear`` wherever it saw ``rst``. Bit 4's read term moves from ``release_read`` to a spare group's low tie, and the D pin of ``reg_rdata[5]`` moves to ``release_bit5``. Nine spares are used, 37 pins of existing cells move, and no cell is added, removed, moved or resized. The spare flop keeps its clock, scan enable and chain link, so the chains and their lengths are revision B's.

Each gate takes the nearest unused spare of its kind to the cells it joins, by query in the patch stage (``flow/drop_clear_patch.tcl``), which writes the used spares to ``reports/patch_used.tsv``.

Routing that holds every other net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router moves neighbours and clock trunks when it repairs a routed database, and a fixed wire type does not stop it. Only the nets whose pins change (24) are therefore routed, in a scratch session read from the patched DEF (``flow/drop_clear_route.tcl``). There every other net becomes a special net whose shapes are special wires, so the router sees them as fixed metal. The new wiring of the changed nets is then spliced into the patched DEF (``scripts/splice_nets.py``), and the final database is read from it. Every other net's wiring is the revision B DEF's, line for line.

Frozen layers and masks
~~~~~~~~~~~~~~~~~~~~~~~

``[frozen]`` keeps ``base_layers`` (cells and fill in the same places), ``clock_tree``, ports, pins, pin order and outline against revision B's routed DEF, and holds M8, M9, V7 and V8, where only the supply grid lies. A goal bounds ``nets_rerouted`` to the table's 24 changed nets. The signal layers and cuts that the changed nets touch are the masks the chip makes again, listed in the sign-off record.

Timing
~~~~~~

The select's load path runs from the held address flops through the existing decode, the NAND2 and the AOI22, within the 1.0 ns crossing bound, and its hold path is its own QN through the AOI22. The clear runs from the select's QN through a NOR2, a NOR2, a BUFx2 and the count's own gates, one core cycle long, and the core reset now takes the same NOR2 and buffer. On the first layout the worst new setup path is that reset path with +195.6 ps at SS, the select's crossing has +535.1 ps, and the worst new hold path is the select's own D with +32.6 ps at FF, so no hold buffer is needed (run 22).

What the spares have left
~~~~~~~~~~~~~~~~~~~~~~~~~

The fix takes nine cells from three neighbouring groups (g07, g08 and g19) near the register block, and one connection to g07's low tie, and leaves 2,103 spares. The spare check measures the reach to unused spares only. Every placed logic cell stays within 20 um of an unused spare of every kind, 16.6 um at worst as in revision B. The worst reach of a kind that the fix took rose by at most 3.5 um (SDFHx1, from 12.7 to 16.2 um, run 23).

Sign-off
~~~~~~~~

``signoff/pershore_fpc_1g_drop_clear.toml`` includes the grade's limits, takes the patched synthesis as ``files.synth``, so ``equiv`` proves the final netlist against the new RTL register by register, and holds the frozen layers above. The project's checks run on the 1.2 layout, the spare check with the patch table as its read-only input. The sign-off DRC draws 59 of the die's 294 windows, so the windows that the changed nets' wires touch are listed and further ``--only drc`` draws with other seeds are run until each of them has been checked.

Power recovery of the 800 MHz part
----------------------------------

The chip carries two copies of the 800 MHz part, and release 1.1 draws 40.75 mW in the sign-off's workload run at SS (run 13). Little of the block was designed for power. Its only clock gates are one per lane, one per code-table bank and the builder's, while the lane FIFO entries (written once in 48 cycles), the predictor's row words (once in 16) and the packer's word entries are clocked on every cycle that the lane runs. RVT was barred, so every cell was LVT or SLVT. The low-power layout keeps release 1.1's function, register map, ``ID`` (0x5046_0112), bench, outline, ports, pins, pin order, macro places and M8/M9 grid, and every target of release 1.1, at no more than 36.7 mW, 10% below 1.1. Placement, clock tree and routing are new. Release 1.2's clear is not taken in, so the workload is exactly 1.1's and the figures compare directly.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off's per-instance table of release 1.1's layout (run 27) splits the 40.75 mW as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Leakage in it (mW)
   * - SRAM estimates of the specification
     - 14.00
     -
   * - SRAM models' own Liberty power
     - 11.47
     - 0.52
   * - Sequential cells
     - 8.70
     - 0.51
   * - Clock network (root, tree buffers, clock gates, SRAM clock buffers)
     - 3.86
     - 0.21
   * - Combinational cells
     - 2.71
     - 0.72

With the 14 mW of estimates fixed, the SRAM models and the standard cells must come down from 26.75 to 22.7 mW. The SRAM models' share is mostly clock-pin energy, and the lanes read or write each SRAM in almost every cycle that the lane runs, so it can hardly fall. The goal therefore asks the standard cells to fall from 15.27 to about 11.2 mW, a cut of 27%. The lane FIFOs, predictors and packers alone hold 5.9 mW of flop power, most of it the clock pins of registers that hold.

Levers
~~~~~~

We take the levers in order of gain and judge each by the project's own power run on the placed netlist with the workload's activity (``make lp_power_levers``), before any routing.

- Clock gates on the enable registers. Each lane FIFO entry (128 flops), each predictor row word (32 flops, ``row_current`` and ``row_top``) and each packer word entry (129 flops) gets its own instance of the clock-gate wrapper, 52 a lane and 104 in all over 7,184 flops (``eco/lp_rtl.patch``, after release 1.1's two patches). Each gate hangs from the free clock with the AND of the lane enable and its own enable, so no flop sits behind more gates than in 1.1 and the tree stays a trunk, one gate and buffers. Each register keeps its load enable under its gate, which keeps the cell area, so the start of placement stays inside 53% plus or minus 1.5 points, and it keeps the function equal to 1.1's with ``test_mode`` free. ``test_mode`` opens every gate, so shift and the chains are unchanged. Synthesis infers no gate of its own (``set_clock_gating -off``), because an inferred gate's test enable would be tied off and it would sit behind the lane gate.
- Threshold voltage. RVT is allowed. Synthesis prices RVT least, LVT next and SLVT most, and a leakage recovery stage after routing (``flow/recover.tcl``) swaps the remaining LVT and SLVT data cells to their RVT twins in place.
- SRAM clock edges. Gating an SRAM clock in cycles with no access saves only the cycles in which the lane runs without touching that SRAM, which the table puts at a few per cent of the SRAMs' share, and adds a gate level ahead of the latest sinks. We leave it out unless the goal is missed.
- Downsizing after routing, and holding the wide selects and lookups whose result is unused (the FIFO head select, a stalled lane's code-table reads). Both are kept back unless the goal is missed, since the combinational cells draw only 2.7 mW.

Margins
~~~~~~~

Recovery gives away no margin that the design needs. A swap stops at +25 ps of setup at SS (2% of the period) at the swapped cell's output. Cells between a register and an SRAM pin, both ways, stop at +60 ps, which is at least release 1.1's slack on those paths or 60 ps, because the SRAM timing views are typical only. The clock network (root, tree buffers, clock gates and SRAM clock buffers) is found by tracing the clock ports to the register and SRAM clock pins and is never swapped or downsized, since no data path would hold a swap back there and one slower SRAM clock buffer would take its SRAM past the 350 ps insertion limit. Clock gates stay SLVT when repair sizes them. The ECO stage then repairs hold at FF after recovery, and the insertion check runs on the final layout. The RVT XOR and XNOR cells are barred, because their FF views lack arcs that their SS views have, so the flow's hold repair would not see paths through them.

Function and checks
~~~~~~~~~~~~~~~~~~~

- ``equiv`` proves the final netlist equal to the low-power synthesis.
- The equivalence checker proves the low-power RTL equal to release 1.1's RTL, once with ``test_mode`` free and once held at 0, and fails on a copy with one FIFO entry's enable dropped under its gate (``make lp_rtl_equivalence``).
- Release 1.1's bench runs on the low-power RTL in CI (``make lp_test``), and the sign-off runs it on the synthesized and final netlists.
- A checker bound into the FIFO, predictor and packer (``power/gate_check.sv``, ``make lp_gate_check``) asserts that each new gate pulses exactly in the cycles its registers load. A gate held open changes no function, so only this check can see it. Sixteen hand-made mutants of the gate enables (held open, stuck open, held shut, the wrong entry, on each kind of gate) must each fail the bench or the check (``make lp_mutants``).
- The project's checks run on the low-power layout: floorplan, insertion delay with the pin that sets it, recursion slack per lane, the SLVT share with the share of each Vt, the scan flush through every chain and the four-state run.
- The whole die goes through the sign-off's DRC as for releases 1.1 and 1.2, and the five released routed DEFs still rebuild to their SHA-256.

Idle power of the 800 MHz part: a second low-power layout
---------------------------------------------------------

The first low-power layout draws 33.77 mW on the workload (run 28), but idle, with both lanes between jobs and both clocks running, the project's own power run reads 2.955 mW once the 14 mW of SRAM estimates are set apart, against 3.656 mW for release 1.1 (run 27). Two causes stand out in that figure. The 104 fine gates hang from the trunk with the lane enable ANDed into theirs, so with the lanes idle they are shut but their clock pins and the trunk buffers that feed them switch on every edge, and the clock network draws 0.62 mW more than release 1.1's. The port data registers (``head_data``, ``skid_data``, ``m_axis_tdata`` and ``spare_data`` with their destination and last bits, 512 flops) load on every idle cycle on the free clock. The second layout keeps everything else of the first: function, ``ID`` (0x5046_0112), bench, outline, ports, pins, pin order, macro places, M8/M9 grid and every target, at no more than 34.0 mW on the workload and 2.2 mW idle, 25% below the first layout.

Idle figures
~~~~~~~~~~~~

The first layout's 2.955 mW idle are 0.518 mW of SRAM models, 0.815 mW of sequential cells, 1.426 mW of clock network and 0.196 mW of combinational cells, each with its leakage.

Taking the trunk-fed gates' switching back (about 0.48 mW, the 0.14 mW of their SLVT leakage stays) and most of the port registers' clock-pin power (about 0.5 mW) leaves about 2.0 mW, under the 2.2 mW limit with a little room for placement noise.

Design
~~~~~~

- Two-level gating in the lanes. Each fine gate of the FIFO entries, row words and packer entries takes the lane's gated clock in place of the free clock, and the lane enable leaves its enable. An idle lane's branch then stops at the lane gate. The fine-gated flops sit behind two gates, as the code-table bank flops of the encoders have since release 1.0, and stay under the latest sink (lane 1's histogram SRAM at 303.8 ps in the first layout), so the 350 ps insertion limit holds. A fine gate's latch sees the lane clock, which stops low, so the latch is transparent while the lane is shut and holds the current enable at the first edge after the lane gate opens.
- Port data gates. Each of the four port data registers gets a wrapper gate on the free clock, SLVT, with ``test_mode`` on its test enable. The head gate opens when the head takes a beat (from the skid or the pins), the skid gate when a beat waits behind a blocked head, the spare gate when a fetched word must wait, and the output gate when a word moves in, in the first free cycle after a word leaves, and for the core reset. The output registers clear with a synchronous reset, which needs an edge, so without the reset in the enable ``m_axis_tdata`` would keep its power-up value, or a word left under back-pressure, while ``m_axis_tvalid`` is low. Each register keeps its own load enable under its gate, since ``test_mode`` opens the gates on every edge.
- The enables of the head, skid and spare gates are narrower than the registers' own load conditions, so these registers can differ from release 1.1's in cycles where their values are not read (the head while ``head_valid`` is low, the skid while ``skid_valid`` is low, the spare while ``spare_valid`` is low).
- The rest as in the first layout: RVT first in synthesis, clock gates SLVT, no inferred gates, leakage recovery after routing with +25 ps at each swapped cell and 60 ps on SRAM paths, and the clock network kept.

Margins
~~~~~~~

The gate enables now see the port inputs. A port gate's clock pin is near the root, about 150 ps ahead of the port flops, and its enable must settle before the latch closes, so ``s_axis_tvalid`` (input delay 500 ps) has about 600 ps to its gates and ``m_axis_tready`` (560 ps) about 540 ps, through a few gates each.

Every output port is driven from its flop's QN through one INVx2 LVT inverter and one output buffer, both kept out of RVT preference, repair and recovery, with no other cell between. Every flop is a scan flop with QN only, so one inverter is the least, and a fixed one keeps the slew at the buffer's input inside the views' tables. The first layout's ``m_axis_tvalid`` had an INVx1 RVT repair inverter there, and its timing model read 2.8 ps below the block.

Function and checks
~~~~~~~~~~~~~~~~~~~

- The equivalence checker decides, with ``test_mode`` free and held at 0, that the second layout's RTL equals release 1.1's: the lane blocks and the whole lane; each lane against a copy fed ``beat_push ? beat_data : '0``, so a lane reads its push data only under its push; the port units from reset in wrappers that compare ``beat_data`` only under a push and ``m_axis_tdata`` in every cycle, with the reset free after the start; and the top with lanes (behind that mask), builder and port units as black boxes. A plain top proof would fail on an idle cycle where ``beat_data`` differs. The job must fail on a copy with one port gate's enable narrowed wrongly. A proof without an answer is a miss.
- Release 1.1's bench runs on the RTL, the synthesized netlist and the final netlist from every start state, with a case added that resets the core under output back-pressure and checks ``m_axis_tdata`` for zero.
- The gate check covers the port gates, and hand-made mutants of every new and changed enable (held open, stuck open, held shut, wrong entry, the output gate without the reset) must each fail the bench or the gate check.
- The project's checks run on the layout as before, with the fine-gated flops' own insertion range, and an idle power check fails above 2.2 mW.
- The whole die goes through the sign-off's DRC as for the first layout, and the six released routed DEFs still rebuild to their SHA-256.
