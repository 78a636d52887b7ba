Mutant survivors
================

The sign-off's mutant check draws 30 mutants over the whole RTL and 20 more in control logic,
and runs the seven bench runs on each. On commit ``efbdb12`` it leaves five survivors. We
reproduced all five and worked through each against Pershore-FPC interface and the RTL.
Every one of them is equivalent: no input sequence changes a port, so no test can catch it, and
the bench is left as it was.

The check alone ran with ``signoff run signoff/pershore_fpc.toml --only mutants -j 4``. It took
8 min 19 s of wall time (496 s inside the check) and gave the same five survivors. The two item
lines below are as the check's report gives them:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 496 s
     all:     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
     control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The ``.cmd`` file beside each mutant's run log repeats one run of one mutant (the check's bench
binary with ``+signoff_mutant=N``). Each survivor passed all seven runs that way, in 10 to 14 s
for the seven.

.. list-table::
   :header-rows: 1

   * - #
     - Place
     - Change
     - Outcome
   * - 16
     - ``rtl/fpc_clock_gate.sv:9``
     - ``clk`` inverted at the CLK pin of ``u_builder.gen_snapshot[0].u_snapshot_cg.u_icg``
     - equivalent in zero-delay simulation
   * - 96
     - ``rtl/fpc_code_builder.sv:481``
     - the ``BUILD_LIMIT_CHECK`` case match stuck at 1 for ``deepest``
     - equivalent
   * - 98
     - ``rtl/fpc_regs.sv:105``
     - ``!reg_rst`` stuck at 1 in ``cross_start``
     - equivalent at the specified clocks
   * - 105
     - ``rtl/fpc_predictor.sv:46``
     - reset value of lane 1's ``fetch_valid`` inverted to 1
     - equivalent
   * - 109
     - ``rtl/fpc_predictor.sv:98``
     - lane 1's ``fetch_valid`` stuck at 1 in the ``odd_hold`` enable
     - equivalent

To back the arguments below, we built each mutant by hand into a copy of the RTL and ran the
seven runs with a trace of every output, sampled at the falling edge of its clock, and with
counters of the cycles in which the mutant acts. The traces match the RTL's in every cycle of
every run. The counters show that the mutants were exercised:

- 16: lane 0's snapshot copy (32 captures) moved to the falling edge in five runs, and the
  builder never loaded lane 0 while it was being written.
- 96: ``deepest`` would change in 17,837 to 43,053 cycles of each run, but never in the two
  update steps whose load is read.
- 98: the extra load of the held request fields happened four times in ``test=reg_reset``.
- 105: the wrong reset value acts in every core reset (184 reset cycles a run, 673 in
  ``test=core_reset``).
- 109: in ``test=core_reset`` the extra load took a different word from the plane SRAM. In the
  other runs it only reloads the word already held.

The copy and its harness are not kept. The arguments are by hand, because the check's proof step
left each survivor undecided, so none of them is proved by a tool. Survivor 98 holds while the
``reg_clk`` period stays below 7.5 ``clk`` periods, and survivor 16 holds in zero-delay simulation
only. In a netlist its capture would move half a cycle earlier, which is a matter for timing
analysis, not for a bench.

The function groups then ran with ``signoff run signoff/pershore_fpc.toml --only
lock,design,bench,coverage,mutants -j 4`` (9 min 41 s). The mutant check is unchanged, since
neither the RTL nor the bench changed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 578 s
     all:     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
     control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL pershore_fpc (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Lock, design, bench (all seven runs) and coverage pass as well.

Survivor 16: snapshot clock gate on the inverted clock
------------------------------------------------------

The change is at ``rtl/fpc_clock_gate.sv:9`` in ``u_builder.gen_snapshot[0].u_snapshot_cg``,
whose cell now gets ``!clk`` at CLK. This gate clocks lane 0's snapshot bank ``lane_weights``
(``rtl/fpc_code_builder.sv:95``) with ``snap_we[0]`` as its enable.

1. The cell latches its enable while CLK is low and drives GCLK with CLK and the latched enable.
   With CLK = ``!clk`` the latch is open while ``clk`` is high and closes at the falling edge.
   GCLK is low through every high phase of ``clk`` and rises at the falling edge of exactly
   those cycles in which ``snap_we[0]`` is high. The RTL's gated clock rises at the rising edge
   that ends the same cycles. Both give one edge for each such cycle and none otherwise.
2. ``snap_we[0]`` and ``snap_data`` are flops of lane 0's histogram on rising edges of ``clk``
   (``rtl/fpc_histogram.sv:131`` and ``:139``), so at zero delay they hold from one rising edge
   to the next. At the falling edge the mutant shifts in the words that the RTL shifts in at the
   following rising edge. After every rising edge both banks hold the same words. The mutant
   differs only in the second half of a cycle with ``snap_we[0]`` high, when it already holds
   the new words.
3. The bank is read only as ``snapshot[0]`` into ``weight_next`` while ``loading`` is high and
   ``work_lane`` is 0 (line 306), and that is taken at a rising edge. The mutant can show only
   if a ``BUILD_LOAD`` cycle for lane 0 has ``snap_we[0]`` high.
4. A copy writes 32 words in 32 consecutive cycles. ``snap_done`` follows the last one
   (``rtl/fpc_histogram.sv:132``) and sets ``snapshot_pending[0]`` a cycle later, so the load of
   copy c comes after copy c has ended. What is left is a load of copy c during copy c+1, and we
   show by induction over c that copy c is loaded before copy c+1 starts.
5. A copy is made only for a chunk whose code is used, that is when more than eight blocks follow
   its last one (``rtl/fpc_lane.sv:132``). Chunk c+1 therefore has eight full blocks, and copy
   c+1 starts only after its 32,768 values have been popped, at least 32,768 cycles after its
   first pop.
6. At that first pop lane 0 has received the codes of chunks 0 to c-1. A job starts with both
   code banks valid, the encoder clears one bank at the last symbol of every chunk and sets one
   only on a delivery (``rtl/fpc_encoder.sv:74`` to ``:81``). After D deliveries and E chunk ends
   at most 2 + D - E banks are valid. Chunk c has left the encoder before chunk c+1 is popped,
   because the lane waits for the histogram clear that follows its last count, so E = c + 1.
   Chunk c+1 needs a valid bank (``bank_hold``, ``rtl/fpc_lane.sv:135``), so D is at least c.
7. Each delivery clears ``code_valid[0]`` at ``DELIVER_FINISH`` (line 552), and a build of lane 0
   starts only while ``code_valid[0]`` is low. From the first pop of chunk c+1 on, lane 0 is a
   build candidate as soon as copy c is pending (at most three cycles later), unless copy c has
   been loaded already.
8. The builder starts lane 0 when it is idle. If it is building lane 1, that build ends with
   ``code_valid[1]`` high, so lane 1 is no candidate and lane 0 is picked next. Copy c is
   therefore loaded at most one lane 1 build after the first pop of chunk c+1.
9. A build is bounded. Load and sort take 65 cycles, the tree 253, the depths 124, the counts at
   most 128 and the assignment at most 95. The length limit spends at most 63 cycles stepping
   down and 5 cycles on each update. With P the sum over depths d above 15 of count(d) (d - 15),
   an update at depth l lowers P by l - j - 1 when j is 15 or more and by l - 14 otherwise, at
   least 1 in both cases. P starts at most at 64 x 48, so at most 3,072 updates follow, and a
   build takes under 16,200 cycles, less than half of chunk c+1.
10. No load of lane 0 meets a copy to lane 0, so every load takes the same words in both
    versions and the ports are the same. A core reset stops any copy and clears
    ``snapshot_pending``, and a partly written bank is overwritten in full before the next
    ``snap_done``.

Survivor 96: ``deepest`` loaded in every state
----------------------------------------------

The change is at ``rtl/fpc_code_builder.sv:481``. For the register ``deepest`` alone the case
item ``BUILD_LIMIT_CHECK`` matches in every state, so ``deepest`` takes ``deepest_below`` at
every edge outside reset instead of only in ``BUILD_LIMIT_CHECK`` (line 483).

1. ``deepest`` is read only at lines 501 and 502, in ``BUILD_LIMIT_UPDATE`` with ``limit_step``
   1 and 2, to address count(j + 1) and count(j). Call the cycles of one update C (the
   ``BUILD_LIMIT_CHECK`` cycle that leads to it) and U0 to U3. The RTL uses deepest_below(C) in
   U1 and U2. The mutant uses deepest_below(U0) in U1 and deepest_below(U1) in U2.
2. ``deepest_below`` (lines 217 to 229) depends on ``limit_depth`` and on which counts at depths
   d up to ``limit_depth`` - 2 are non-zero. Each count comes from entry 63 - d of ``weight``, or
   from the staged write when that targets the entry.
3. ``limit_depth`` changes only in ``BUILD_LIMIT_CHECK`` when the count read is zero, and the
   state then stays in ``BUILD_LIMIT_CHECK``. C goes on to U0, so ``limit_depth`` is the same l
   in C, U0 and U1.
4. ``BUILD_LIMIT_CHECK`` writes nothing (write select, lines 251 to 285). No write is staged in
   U0, and the array in U0 holds what C saw through the staged-write bypass.
5. U0 writes count(l) - 2 to ``read_address``, which C left at entry 63 - l, and the write is
   staged in U1. Depth l lies above l - 2, so ``deepest_below`` does not see it. Nothing else is
   written in U0 or U1.
6. ``deepest_below`` is therefore the same in C, U0 and U1, and U1 and U2 address the same
   counts in both versions. ``deepest`` has no other reader, so the mutant changes it only in
   cycles in which it is not read.

Survivor 98: held request fields loaded in a register reset
-----------------------------------------------------------

The change is at ``rtl/fpc_regs.sv:105``, where the term ``!reg_rst`` of ``cross_start`` is
stuck at 1. The clocks are those of Pershore-FPC interface, section Ports, ``clk`` at 800 MHz
and ``reg_clk`` at 200 MHz.

1. ``cross_start`` has two readers. The ``PORT_IDLE`` branch of the sequencer (line 129) lies in
   the else arm of ``if (reg_rst)`` and is unchanged. The load of the held fields ``cross_we``,
   ``cross_addr`` and ``cross_wdata`` (line 164) has no reset. The mutant loads them in a cycle
   with ``reg_rst`` high when the sequencer is idle, ``port_req`` is high, the address is a core
   register and neither ``core_reset_seen`` nor ``core_ack_seen`` is high.
2. ``port_req`` is cleared by ``reg_rst`` (line 65), and ``reg_rst`` comes from the stretched
   synchronizer and is high for at least five consecutive ``reg_clk`` cycles. ``port_req`` can be
   high together with ``reg_rst`` only in the first cycle of a register reset, so the extra load
   happens at most once in each register reset.
3. The core reads the held fields only through ``core_access`` (line 190): the lane register
   writes through ``core_write``, the START decode (line 226) and the read data (line 281). The
   register side reads ``cross_we`` only in ``PORT_CROSS`` (line 145). Every entry to
   ``PORT_CROSS`` is a ``cross_start`` outside reset, which reloads all three fields from the
   same port registers in both versions.
4. It remains to show that no ``core_access`` falls between the extra load and the next
   ``cross_start``. ``core_access`` needs ``core_req_seen``, which is ``cross_req`` through the
   two-flop ``u_req_sync``. ``cross_req`` is high exactly in ``PORT_CROSS``, so it is low at the
   extra load and stays low until the next ``cross_start``. Only the tail of an earlier crossing
   could make an access, and the sequencer left ``PORT_CROSS`` for the last time in one of three
   ways:

   - On ``core_ack_seen``. ``core_ack`` is then high, and it stays high until ``core_req_seen``
     is low (lines 195 to 199), so ``core_access`` is low for the whole tail.
   - On ``core_reset_seen``. The core reset lasts at least 33 ``clk`` cycles (41 ns),
     ``core_reset_seen`` rises at most three ``reg_clk`` cycles after it, and ``cross_req``
     falls at the next ``reg_clk`` edge, within four ``reg_clk`` cycles (20 ns). The
     synchronizer is empty two ``clk`` cycles later while the core is still in reset, and
     ``core_armed``, which the reset clears, is set again only once ``core_req_seen`` has been
     seen low (line 186).
   - On a register reset, which abandons the access. The core makes that access, if at all,
     within three ``clk`` cycles (3.75 ns) of ``cross_req`` falling. The extra load needs
     ``port_req`` high in the first cycle of a later register reset, and ``port_req`` is high at
     the earliest in the second cycle after the first reset has ended, at least six ``reg_clk``
     cycles (30 ns) after ``cross_req`` fell.

5. After power-up, once both resets have acted, no crossing has run and the synchronizer holds
   zeros.
6. The values that the mutant loads are therefore overwritten by the next ``cross_start`` before
   anything reads them.

The timing in step 4 needs only that four ``reg_clk`` periods and three ``clk`` periods fit in 33
``clk`` periods, that is a ``reg_clk`` period below 7.5 ``clk`` periods. The specified ratio is 4,
and the bench runs ``reg_clk`` at 5.03 ns.

Survivor 105: lane 1's ``fetch_valid`` reset to 1
-------------------------------------------------

The change is at ``rtl/fpc_predictor.sv:46`` in lane 1, where ``fetch_valid`` is set to 1 instead
of 0 while ``rst`` is high.

1. ``fetch_valid`` enables the data flops ``north_last`` and ``north_top_last`` (line 94) and
   ``odd_hold`` (line 98), and feeds ``sum_valid`` (line 114), which enables ``top_last`` and
   ``row_top`` (line 132). It has no other reader.
2. While ``rst`` is high, ``sum_valid`` is held low by its own reset, so the mutant adds only
   loads of ``north_last``, ``north_top_last`` and ``odd_hold``.
3. After the reset ``fetch_valid`` stays high for one cycle and then follows ``value_valid``,
   which is the lane's ``stage_valid[1]`` and stays low until the first pop of a new job, and a
   job needs a START. ``sum_valid`` is high in the second cycle after the reset, which adds one
   load of ``top_last`` and of ``row_top[sum_x]``. From the third cycle on both versions agree
   on ``fetch_valid`` and ``sum_valid``.
4. These flops hold reconstructions, and within a job each is written before it is read:

   - ``north_last`` and ``north_top_last`` are read for x > 0 only and written at the fetch of
     (x - 1, y, z), the value before.
   - ``top_last`` is read for x > 0 only and written at the sum stage of (x - 1, y, z).
   - ``odd_hold`` is read for odd x outside plane 0 only and written at the fetch of
     (x - 1, y, z), the even value of the pair.
   - ``row_top[x]`` is read for y > 0 outside plane 0 only and written at the sum stage of
     (x, y - 1, z), sixteen values earlier. The values between write other entries.

   Values pass the fetch and sum stages in raster order, and every block starts at (0, 0, 0).
5. The extra loads all fall before the first pop of the lane's next job, so each is overwritten
   before it is read.

Survivor 109: ``odd_hold`` loaded without a fetched value
---------------------------------------------------------

The change is at ``rtl/fpc_predictor.sv:98`` in lane 1. The enable of ``odd_hold`` loses
``fetch_valid``, so ``odd_hold`` takes ``read_data[63:32]`` in every lane clock cycle in which
``fetch_x`` is even.

1. ``odd_hold`` is read only through ``top`` (line 76) for an odd ``fetch_x`` outside plane 0.
   ``top`` reaches the prediction and the row flops through the sum stage, and both are used
   only for a valid value, so ``odd_hold`` matters only in the fetch cycle of an odd value
   outside plane 0.
2. In the fetch cycle of the even value x - 1 of the same pair, ``fetch_valid`` is high and
   ``fetch_x`` is even, so both versions load ``odd_hold`` with the same word.
3. Between that cycle and the fetch of x, ``fetch_x`` stays odd. ``value_count`` steps by one on
   each pop, ``value_x`` follows it a cycle later and ``fetch_x`` follows ``value_x`` a cycle
   later, all on the lane clock, which runs throughout a job. After the pop of x - 1,
   ``value_count`` holds x until x is popped, so ``fetch_x`` is x from the cycle after the even
   fetch up to the fetch of x.
4. The extra loads therefore fall between the fetch of an odd value and the next even fetch, or
   outside a job, and that even fetch overwrites them before the next odd fetch reads them.
5. A core reset between the two values of a pair discards both (``stage_valid`` is reset), and
   the next job starts at x = 0.
