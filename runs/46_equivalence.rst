Release 1.1.1 gate equivalence and the surviving mutants
========================================================

Release 1.1.1's clock gates
---------------------------

The equivalence proofs of the second low-power RTL compare it with release 1.1's RTL, and release
1.1.1 changes the input and output stream units, the lane, the register block and the top, and
adds the beat pool. So those proofs do not cover it. ``make r111_rtl_equivalence`` now proves
release 1.1.1's fine and port gates transparent on its own RTL. The golden is release 1.1.1's RTL
with nine gate enables tied to ``1'b1`` (``u_head_cg``, ``u_skid_cg``, ``u_out_cg``,
``u_spare_cg``, the pool's entry and link gates, the packer's entry gate and the predictor's two
row word loops), made by a checked text edit. The candidate is the unmodified RTL after synthesis
with every register kept. The lane gate, the builder, snapshot and bank gates and the pool's own
gate ``u_pool_cg`` stay in both. Tied open on its own, the pool gate changes the pool's outputs
(a job by hand with ``test_mode`` held at 0 differed at ``value[12]`` in 12 s), because ``value_index`` and the fed flags hold while it is shut, and that is safe only through
the way the lanes drive the pool.

The run used a fresh build folder on commit ``4782377``, four threads a job, one job at a time:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``test_mode`` free
     - ``test_mode`` held at 0
   * - ``fpc_beat_pool``
     - no answer (exit 2), 351 s
     - no answer (exit 2), 344 s
   * - input stream unit (``formal/r111_axis_in_check.sv``)
     - equivalent, 5 s
     - equivalent, 7 s
   * - ``fpc_axis_out``
     - equivalent, 5 s
     - equivalent, 4 s
   * - packer (``formal/lp2_packer_check.sv``)
     - equivalent, 32 s
     - equivalent, 32 s
   * - ``fpc_predictor``
     - equivalent, 34 s
     - equivalent, 35 s
   * - ``fpc_lane``
     - equivalent, 1,063 s
     - equivalent, 1,065 s

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), assuming the run starts from a reset, 3 ticks of clk

``make r111_rtl_equivalence`` took 49 min 43 s with synthesis and ended with an error, because
the beat pool's jobs end without an answer. The target fails, and the pool rests on the bench,
the gate check and the mutants. By hand, a reset start, budgets up to 1,500 s and the checker's
gate options gave no answer either, and the pool proved against its own untied RTL in 3 s, so the
tied gates are what the search cannot relate. These trials are not kept in the fragment. The stream units and the lane are proved from their
reset. The predictor is proved on its own clock, since behind a copy of the lane gate the checker
did not pair the SRAM clock pin's latches; the lane proof covers it behind the real lane gate. The
register block, the reset synchronizer and the top were not proved.

``make r111_rtl_equivalence_broken`` must find a difference, and did (exit 1 in 8 s each, at
``prediction[17]``, 17 s with synthesis) on a copy whose ``g_row_top`` words load without ``sum_valid``. Gate and load
enable share that wire, so the difference shows with ``test_mode`` held at 0 too.

The surviving control mutants
-----------------------------

The sign-off's mutant check leaves two control mutants alive on both parts (runs 39 and 42).
They are run 09's survivors 96 and 105, which that run argued equivalent by hand on release 1.0.
``tools/survivor_equivalence.mk`` checks each against the part's unmodified unit. The jobs ran in
a build folder of their own, four threads and a budget of 1,500 s each. Some were first run from
drafts of the fragment and kept, because the rebuilt netlists and job files were byte-identical.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1.1
     - Release 1.2.1
   * - checker, code builder (``deepest`` loaded on every edge)
     - no answer, 1,403 s
     - no answer, 1,401 s
   * - cycle models of the builder, signal correspondence and ``dprove``
     - proved, 692 s
     - proved, 721 s
   * - checker, lane with ``fetch_valid`` reset to 1
     - differs at ``word_data[3]``, 97 s
     - differs at ``word_data[3]``, 98 s
   * - checker, lane with its word pins shown under ``word_valid``
     - differs at the histogram SRAM's ``waddr_in[4]``, 1,108 s
     - differs at its ``raddr_in[3]``, 1,064 s
   * - checker, the same with the register file's simulation model
     - no answer, 1,041 s
     - no answer, 1,038 s

.. code-block:: text

   NBeg = 89474. NEnd = 0. (Gain = 100.00 %).  RBeg = 7304. REnd = 0. (Gain = 100.00 %).
   UNSATISFIABLE  Time =     0.01 sec

The builder mutant is proved equal to the builder on both parts, from the power-up with every
register at 0, by ABC on a miter of the two copies' cycle models after the checker gave no
answer. Signal correspondence over six frames removed all 7,304 latches and the output proved
constant. The cycle models give each gated register block its gate's enable on ``clk``; that
step is taken, not proved, and the proof reads the RTL, not a netlist. Other power-up states
followed by a reset rest on the argument that the builder is then idle.

The lane mutant is not proved. At the lane's own pins it differs, in cycles where nobody reads
them. The packer shows the entry at its write pointer while ``word_valid`` is low, and the
histogram drives its SRAM's address pins while it neither reads nor writes. The mutant's extra
loads after the reset change those values. Run 09's argument is about the block's ports, and it
does not cover these pins. With the pins masked or modelled, the checker gave no answer, so the
mutant stays argued equivalent, not proved. ``make survivor_equivalence`` fails for that reason.
``make survivor_equivalence_record`` keeps the checker's own verdicts above. Every survivor job
ran with ``test_mode`` free only. By hand, SymbiYosys with hand-written relations, ABC's ``pdr``
and Yosys's ``equiv_induct`` did not finish on the builder, and no open tool was tried on the
lane.

``make survivor_equivalence_broken``: the lane with ``fetch_valid`` held at 1 differs at
``outliers[0]`` on both parts (49 and 53 s). The builder copy that never loads ``deepest`` was
left unproved when ABC ran out of time (1,640 and 1,516 s), so the builder check does not pass on
it. No trace is asked for, because a builder difference reaches its ports only after a whole
build.
