Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who had no part in it and worked concrete cases through it. Eight faults were found (R1 to R8) and the plan was fixed for each. A second reading of the plan found three more cases (S1 to S3): a job end that lets the next job take the last one's values or a repeated start reload the code tables, tied weights that allow two valid Huffman codes, and a core reset too short for the register block to see. They were settled in the specification and the design. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bound exponent 0, plane 0 with (0,0) = 62.5, (1,0) = 0, (0,1) = -134,217,664 and (1,1) = -2^27. At (1,1) x = -2^31, the code is -2 and the reconstruction -2^31 - 8 wraps to +2^31 - 8 in the row flops and the SRAM.
     - high
     - The fixed-point range is symmetric, +-(2^31 - 1), so -2^31 is an outlier. Above 2^30 every value is a multiple of 128, so every reconstruction fits 32 bits.
     - bench run ``test=extremes`` (the R1 sequence), and the model's tests of the range edges
   * - R2
     - Lane chunk ends not aligned, the source alternating beats: a four-beat FIFO runs dry behind a stalled lane, and a beat for a lane without a job stops the input for good.
     - high
     - Twelve-beat lane FIFOs, beats for no lane or an idle lane dropped and counted, and the rule that the source interleaves lanes in runs of at most eight beats.
     - bench runs ``test=workload`` (goals on ``values_per_kcycle`` and ``chunk_stall_cycles``) and ``test=drops``
   * - R3
     - Power-up, then a 24-block job: chunk 0 counts on top of unknown SRAM contents. A 12-block job leaves counts and its code to the next job. The kit's SRAM model ORs writes, so a zero write clears nothing.
     - high
     - 32 zero writes after every core reset and at every job end, the fixed code loaded into both tables at job start, codes past a job's end dropped, and an SRAM model of our own.
     - bench run ``test=jobs`` (a 12-block job followed by a 24-block job), and the gate-level runs from random SRAM contents
   * - R4
     - The builder overwrites a code table while back-pressure keeps the encoder in the chunk that uses it.
     - high
     - A table is written only after the encoder has left the last chunk that uses it, and a finished code waits in the builder, one per lane.
     - bench run ``test=backpressure`` (long output stalls across chunk ends)
   * - R5
     - ``rst_n`` held low while software reads a core register: ``reg_ack`` never rises. A register reset while a lane captures the crossing's data delivers a bound that was never written.
     - medium
     - The core reset is synchronized into ``reg_clk`` and the register block answers core registers itself during it. The handshake is four-phase and its data flops have no reset.
     - bench runs ``test=core_reset`` and ``test=reg_reset`` (each reset alone in mid-traffic, an access in the first cycle after it ends)
   * - R6
     - 14,000 sinks from the south-centre pin to the far corners: 480 ps of insertion at SS with RVT and 391 ps with LVT on the kit's default clock RC.
     - medium
     - SLVT clock buffers and gates, counted in the SLVT share, and the clock routed on M5 to M7 only.
     - the insertion-delay report on every routed run (317.2 ps at a histogram SRAM's read clock in run 11) and the sign-off clock checks
   * - R7
     - The named storage alone is about 10,300 flops, and at 14,500 flops the first outline is at 59%, not 53%.
     - medium
     - The estimate is 16,000 flops with the twelve-beat FIFOs, replaced by the first synthesis, which sizes the outline.
     - the first synthesis's cell and area count (run 00: 20,448 registers, 77,259 cells, so the block stays over the plan's size), and the utilization check on the placed design (53.3%)
   * - R8
     - "Straps low in the stack" contradicts power on M8 and M9 only, and a single-cut stack from M9 to an SRAM's M4 stripe drops 13 mV, over 2% of 0.63 V.
     - low
     - Power only on the M1/M2 rails and the M8/M9 mesh, with via stacks of at least four cuts.
     - the layer and via-cut check on the placed design in CI, and the sign-off IR-drop check on routed runs. Run 07 missed both, with one V5 cut in every stack. Since run 11 every stack has five V5 cuts, and the drop from the M9 pins is 1.49% (VDD) and 1.54% (VSS)
   * - S1
     - A job that ends at its last input beat lets software start the next job while up to 48 values of the last one are still in the FIFO, so they are converted with the new bound and encoded with the fixed code. A job that ends at its last output beat lets surplus beats stay in the FIFO and open the next job. A repeated start would reload the code tables mid-chunk.
     - high
     - A job stays active until its last output beat has been taken and its histogram cleared. Beats beyond the block count are dropped and counted, and a start on an active lane is ignored.
     - bench run ``test=drops``
   * - S2
     - Counts of 10,882, 10,943 and 10,943 in three bins give three weights of 10,944 after the unit weights merge, so two valid Huffman codes exist (lengths 2, 2, 2 or 1, 2, 3). The length limit and the packing bit order were also open.
     - high
     - The specification fixes every step: sort by weight then symbol, two queues with the leaf taken on equal weights, the depth limit by moving leaves between depths, lengths handed out in sorted order, canonical codewords, LSB-first packing with codewords sent from their MSB, and zero padding.
     - bench run ``test=jobs`` (a chunk with exactly these counts and a skewed chunk deeper than 15), and the model's tests
   * - S3
     - A core reset of eight cycles ends before the register block sees it, so a START request raised just before the reset is executed after it although the write should be discarded. A pulse shorter than a ``reg_clk`` period can be missed altogether.
     - medium
     - The core's internal reset is stretched to at least 32 core cycles and synchronized into ``reg_clk``, and the register reset to four ``reg_clk`` cycles. The register block starts no crossing until the core's acknowledge is low.
     - bench run ``test=core_reset`` (a short ``rst_n`` pulse during a START write)

Release 1.1
-----------

Release 1.1 adds an outlier count to each lane as a functional ECO on the routed database of release 1.0. The ECO plan was read against the requirements, the design plan and the 1.0 specification by a reviewer with no part in it. Six faults were found (E1 to E6), four of them high, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Job A ends with 1,000 outliers and the lane's clock gate closes once ``ACTIVE`` is low. The accepted ``START`` is a one-cycle pulse, and a counter behind a gate that opens an edge later misses the clear, so job B with 10 outliers reads 1,010.
     - high
     - The counter is clocked from the gated branch of the lane's ``STALL`` register. That branch is open in the cycle of an accepted ``START`` and through the core reset, which already clear ``STALL``.
     - a bench run of two jobs on one lane, the second with fewer outliers than the first
   * - E2
     - Placed next to its loads, lane 0's counter lands 50 um from any lane 0 clock leaf, because its only load outside the lane is the core read mux at the south edge and lane 0 takes the north half. It loads the locked clock tree late, and its detect gate hangs a long branch on the symbol nets that feed the SLVT lookup.
     - high
     - The detect gate is placed beside the quantizer's output register and the counter beside the clock leaf it takes. Only the 28 count bits run far, and they have a full core period.
     - the ECO run's insertion delay and recursion slack report, and the places of the new cells in its run record
   * - E3
     - A 1.0 signal wire on M2 over a fill gap, or an M2 track over a new cell's M1 pins, belongs to a net with no changed pin and is not rerouted. The new cell then shorts to it or has a pin the router cannot reach.
     - high
     - Every net whose wires overlap a new cell or block its pin access is rerouted as well.
     - the ECO's routing, DRC and LVS checks
   * - E4
     - The new counter flops are short paths that may need hold buffers at FF. A buffer breaks "no cell beyond the patch", and a path repaired to +1 ps breaks "hold no worse than 1.0's +6.2 ps" although it meets the hold limit.
     - high
     - There is no relative hold target, and the 1.0 hold limit holds in both modes. Hold and scan buffers count as part of the patch, and each is listed in the run record.
     - the ECO sign-off's goals and slack check
   * - E5
     - The patch left the specification saying that 0x0110 reads 0, and listing the core reset's clears without ``OUTLIERS``. ``ID`` was unchanged, so a driver cannot tell a 1.0 block's 0 from a count.
     - low
     - The specification describes release 1.1 and marks where 1.0 differs, and ``ID`` gets a release field.
     - the bench's ``ID`` and ``OUTLIERS`` checks
   * - E6
     - The core chains hold about 1,355 flops each. The 56 new flops in one chain add 4% to the shift of every pattern, and the chain runs from the north half to the south half.
     - low
     - A few new flops go into each core chain that already runs through the lane's half.
     - the scan flush through every chain on the ECO layout, with the chain lengths in its run record

The 1 GHz grade
---------------

The grade implements release 1.1 again at 1.0 ns in the 1.0 outline and pins. Its plan was read against the requirements, the whole plan and the project as built, looking for budget faults across boundaries, corners and modes. Four faults were found (G1 to G4) and the plan and limits were fixed for each. The input, register-port and shift budgets, the 1.0 ns crossing bound, the 32-cycle reset stretch at 1 GHz, the recursion projection, the SRAM power scaling and the IR projection were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - 1.0 starts placement at 53.3% of the 26,296 um2 core, and 1.1's cells bring it to about 53.5%. The floorplan check allows 53% plus or minus 1.5 points, so synthesis at 1.0 ns may grow the cells by only about 260 um2 (2%). A cell ceiling raised to 155,000 would need about 103% of the core and could never fail.
     - high
     - The ceiling stays at 1.0's 100,000 cells. The plan states the area budget, and timing closes first by Vt swaps, which keep the footprint, and by sizing after the start of placement.
     - the grade's floorplan check at the start of placement (53.4% in run 15) and the ``size`` check
   * - G2
     - The 1.0 floorplan places the first south pin 4.0 um east of lane 1's histogram SRAM and spreads the 121 south pins to the east end. Moving that SRAM moves every south pin and its pitch, and ``frozen`` fails on pins and pin order.
     - medium
     - The grade takes every pin from the pin table of the 1.0 routed DEF (``scripts/pin_table.py``), never from macro places.
     - ``frozen`` with ports, pins, pin order and outline against the 1.0 routed DEF
   * - G3
     - Port delays count from the mean clock arrival, not from an ideal clock at the pin. Putting the port registers on early branches to help output setup gives about -21 ps of output hold at FF on a 118 ps branch against the 158 ps mean, on each of the 133 ``clk`` outputs.
     - medium
     - The budget counts from the reference with the derate, and the port registers stay within the clock check's window of the mean. No early branch is built.
     - the ``clocks`` check and output setup and hold in ``slack`` at SS and FF
   * - G4
     - Release 1.1 signed off at +88.0 ps on the outlier counter's ripple carry, a path of about 1,125 ps, which at 1.0 ns would be about -155 ps.
     - low
     - The budget names the counter as a path that synthesis at 1.0 ns must rebuild.
     - its slack in the first placement's record (+142.0 ps in run 15) and the sign-off ``slack`` check

Revision B: spare cells
-----------------------

Revision B lays the grade out again with 96 groups of spare cells. Its plan was read against the requirements, the whole plan, the project as built and the sign-off tool's notes on spares, for faults in normal operation, at limits and across modes and budgets. Three faults were found (numbered S1 to S3 within this section) and the plan was fixed for each. The grid pitch and group count, the distance to a group after the four moved grid points, the leakage, the SLVT share, the tie load, the insertion headroom and the capacity of two groups for a 4-flop fix were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flops with their clock pins on a low tie are unclocked registers. The flow's constraint check after detailed placement, the clock tree, routing and the ECO stage stops on them (192 pins), and so would the hand-off report.
     - high
     - Spare flops are clocked on the ungated core clock and balanced by the tree builder with the other sinks. No clock pin sits on a tie.
     - the flow's constraint check in every stage, the ``clocks`` check, and the project's insertion delay check, whose sink count includes the 192 spare flops
   * - S2
     - Spare SDFH flops left off the chains fail the floorplan check's rule that every scan flop is chained (192 flops in no chain). Plain spare flops would pass it, but a fix that used one would add a flop that no metal change can chain and no check would report.
     - high
     - Spare flops are SDFHx1, created before scan stitching and stitched into the chain of their strip, with D on the group's low tie, so a fix that uses one changes only its D connection.
     - the floorplan check and the scan flush through every chain on revision B's layout, with the chain lengths in the run record
   * - S3
     - The cell rules bar every xp and x1p cell, so a group of the planned mix is about 2.65 um2 in LVT, not 1.5 um2, and the 96 groups take 255 um2. Counted at the start of placement that is about 54.4%, 0.1 point inside the floorplan check's window.
     - low
     - The plan gives 2.65 um2 and 255 um2. The floorplan check stays at the start of placement, before the spares, and reports the utilization with the spares counted beside it.
     - the floorplan check and revision B's first placement record

Release 1.2: DROP_COUNT clear, as a metal-only change
------------------------------------------------------

Release 1.2 clears ``DROP_COUNT`` on a write, in the metal and via layers of revision B's routed layout, from its spare cells. Its plan was read against the requirements, the whole plan, the project as built (the register block, release 1.1's patch, the constraints, the interface, the spare stage and spare check, revision B's sign-off record) and the sign-off tool's notes on ``frozen``, ``equiv``, ``crossings``, ECOs, spares and the ASAP7 DRC, for faults in normal operation, at limits, resets and mode changes, and against the budgets. Three faults were found (numbered M1 to M3 within this section) and the plan was fixed for each. The clear's timing against ``reg_ack``, a core reset in the access cycle, a register reset during the write, the qualified crossing through a spare AOI22 or OAI22 hold mux, the spare flop's QN-only output in its chain, hold on the select's own feedback at FF, ``equiv`` with a renamed register, the V7 and V8 layer names, ``base_layers`` with instance names, and the LEF staying equal to revision B's were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The sign-off DRC checks 59 of the die's 294 windows of 10 um, drawn from the top name, the seed and the window and weighted by wire. Release 1.2 keeps the top name and the seed and adds a few dozen nets, so a plain run draws nearly the windows that revision B passed, whatever the fix touched. With four changed windows the chance that all are checked is about 0.2%. ``routing`` and ``lvs`` cover the whole die but only the LEF's rules, opens and shorts, so a rule that only the deck has (V6 spacing, for example) could be broken on exactly the spliced wires.
     - medium
     - The windows that the changed nets' wires touch are listed, the windows each draw checked are read from its ``drc`` folder, and ``--only drc --seed N`` draws, each with its own ``--out``, are run until every such window has been checked. Seeds and windows are recorded, and a window left unchecked is written down.
     - the release 1.2 sign-off record's table of changed windows and the draws that checked them
   * - M2
     - Release 1.1 ORs the release field into the ``ID`` read through the kept net ``release_read`` from ``RELEASE = 4'd1``, with ``ID_VALUE`` still 0x5046_0102. Setting ``ID_VALUE`` to 0x5046_0122 with ``RELEASE`` left at 1 reads 0x5046_0132, and a gate table derived from it would keep bit 4.
     - low
     - ``RELEASE = 4'd2`` with ``ID_VALUE`` unchanged. In gates, ``release_read`` leaves bit 4's read logic for a low tie and is ORed into bit 5's.
     - the 1.2 bench's ``ID`` check on the RTL and in gate simulation of the final netlist, and ``equiv``
   * - M3
     - The spare check requires every spare gate input and flop D on its group's tie and every spare output open, so each used spare fails ``ties`` and ``outputs``. Its ``--table`` is the spare list it writes, so the patch table given there would be overwritten. Its reach counts used spares, so with both INVx1 of the group nearest the register block used, nearby cells could be about 25 um from a free inverter and the rule would still pass.
     - low
     - A separate read-only ``--patch`` input, against which each used spare's connections and each moved pin are checked exactly and the used spares are excused from the tie and open-output rules. Reach is measured against unused spares only and reported beside the figure counting every spare.
     - the spare check on the 1.2 layout, and ``make drop_clear_spares_check_broken``, where a used spare input put back on its tie must fail it

Power recovery of the 800 MHz part
----------------------------------

The low-power layout of release 1.1 keeps its function, slot and pins, and comes in at no more than 36.7 mW. Its plan and locked limits were read against the requirements, the whole plan, the project as built (the lane, FIFO, predictor, packer, clock-gate wrapper, encoder and builder RTL, the settings, clock tree, scan swap and power scripts, the synthesis script and equivalence job, the floorplan and SLVT checks, runs 00, 13, 17 and 20), the kit's Liberty and LEF figures and the sign-off tool's notes, for faults in ordinary operation, at limits, resets and mode changes, and against the budgets. Five faults were found (P1 to P5) and the plan and limits were fixed for each. The flops per group and their write rates, the 14 mW of SRAM estimates, the goal as 10% of 1.1, the insertion headroom against a gate level, the trunk-hung gate with an ANDed enable, the SLVT share, hold with RVT, the IR drop, the four-state run and the fairness of the workload comparison were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The kit has no enable flop, so each enable is a hold mux of about 0.131 um2. Gating the FIFO entries and row words and dropping their muxes removes about 670 um2 of the 26,296 um2 core, so the start of placement falls from about 53.4% to about 50.9%, outside the floorplan check's 53% plus or minus 1.5 points in the frozen outline.
     - high
     - Every gated register keeps its load enable under its gate, so the area stays and the saving comes from the clock pins and the leaf buffers.
     - the floorplan check on the low-power layout (53.4% at the start of placement, run 28)
   * - P2
     - The first power split left out the SRAM models' own clock-pin energy, which the sign-off adds to the specification's estimates, so the cut asked of the standard cells was about 15% where it is about 25%.
     - medium
     - The split is taken from release 1.1's per-instance table before any work, SRAM clock gating is listed as a lever where an SRAM has idle cycles, the builder is dropped from the list (its arrays are already gated), the RVT lever is sized at about 1 mW, and the limits record ``macro_power_mw``.
     - the split of release 1.1 (run 27), the before-and-after table by group and unit (run 28), and the ``power_mw`` goal
   * - P3
     - Lane 1's histogram SRAM clock pins hang on a BUFx4 SLVT buffer. As RVT it would switch 37 ps slower at SS and put the pins at about 356 ps against 350 ps, and move that clock by about 13 ps at FF against +6.2 ps of hold. Clock cells carry no data path, so a setup stop never holds them back, and they save the most leakage a swap.
     - medium
     - The root, tree buffers, clock gates and SRAM clock buffers are left out of Vt swaps and downsizing, clock gates stay SLVT when repair sizes them, and the insertion check and hold repair at FF run again after recovery.
     - the recovery stage's count of kept clock cells, the insertion-delay check and the ``slack`` check at FF on the low-power layout (run 28)
   * - P4
     - Synthesis's inferred clock gates have no test input that can be named, so their test enable comes out tied, and they land on the register's own clock behind ``u_lane_cg``. In shift a FIFO entry's gate would open only when the chain contents happen to make its enable true, its flops would miss shift edges, and the scan flush would fail. A power weight in synthesis turns inference on unless it is switched off.
     - medium
     - Every new gate is an instance of the clock-gate wrapper with ``test_mode`` on its test enable, hung from the trunk with the ANDed enable, and the low-power synthesis switches inference off.
     - the scan flush through all 16 chains and the insertion check on the low-power layout (run 28), and the gate count in the synthesized netlist (113 wrapper gates, no other)
   * - P5
     - With an enable dropped under its gate, ``test_mode`` at 1 with ``scan_en`` at 0 and no push loads a FIFO entry where 1.1 holds it, and the next read differs on ``m_axis_tdata``. The project's equivalence job holds only ``scan_en``, so the proof against 1.1's RTL would fail on a real difference.
     - low
     - The enables stay (P1), and the low-power RTL is proved equal to 1.1's both with ``test_mode`` free and with it held at 0.
     - ``make lp_rtl_equivalence`` and its broken copy, and ``equiv`` in the low-power sign-off (run 28)

Idle power of the 800 MHz part: a second low-power layout
---------------------------------------------------------

The second low-power layout keeps the first one's function, slot and pins and brings idle power to at most 2.2 mW with the SRAM estimates set apart, at no more than 34.0 mW on the workload. Its plan and locked limits were read against the requirements, the whole plan, the first layout's RTL, clock-gate wrapper, port units, flow settings, views and equivalence job, and runs 27 and 28, for faults at resets, on idle cycles, at the port paths and in the proofs. Three faults were found (Q1 to Q3) and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Release 1.1 clears the output registers with a synchronous reset. With an output gate that opens only for a word fetched or moved, or the first free cycle after a word leaves, power-up and a reset with no traffic leave the gate shut, so ``m_axis_tdata`` keeps its power-up value while ``m_axis_tvalid`` is 0. A core reset while ``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0 drops ``m_axis_tvalid`` and leaves the word on ``m_axis_tdata``.
     - high
     - The core reset is in the output gate's enable, as it is in the lane gate's, and the port proofs leave the reset free after the start.
     - the bench case of a core reset under back-pressure in ``bench`` and ``gatesim`` (synthesized and final netlists from four start states), the four-state run (run 33), the output stream unit's proof and its broken copy without the reset (``formal/README.md``), and the mutant of the output gate without the reset (``make lp2_mutants``)
   * - Q2
     - In an idle cycle with ``head_free`` 1, ``skid_valid`` 0, ``s_axis_tvalid`` 0 and pin data different from ``head_data``, release 1.1 loads the head and the second layout holds it, so ``beat_data`` at both lanes differs and a top proof with only the lanes and builder as black boxes fails. Black-boxing the port units as well would pass only by assuming that a lane ignores its push data without a push.
     - medium
     - Each lane is proved equal to a copy fed ``beat_push ? beat_data : '0``, the port units are proved in wrappers that compare ``beat_data`` under a push only, and the top is proved with the masked lanes, builder and port units as black boxes.
     - ``make lp2_rtl_equivalence``, 18 proofs all decided equivalent, and ``make lp2_rtl_equivalence_broken``, both copies not equivalent (``formal/README.md``, run 33)
   * - Q3
     - Every flop is a scan flop with QN only, so "a flop through one buffer" cannot be built, and each output path is QN, an inverter and the output buffer. The plan left the inverter free, and on ``m_axis_tvalid`` of the first layout it changed from INVx2 LVT to an INVx1 RVT repair inverter that sets the slew at the buffer's input, the likely cause of the model's 2.8 ps.
     - low
     - Each output is QN, one INVx2 LVT inverter and one output buffer, both kept out of RVT preference, repair and recovery, and the cause on the first layout is looked for and recorded.
     - the views check, 15 of 15 on the second layout, the port-path check, 182 of 182 outputs (run 33), and the first layout's cause, found in the check's lookup (run 31)
