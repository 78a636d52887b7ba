Releases 1.1.1 and 1.2.1: whole-die DRC drawn by the make targets' command
==========================================================================

Run 45 draws the sign-off's DRC again on both hand-off parts with the seeds of run 43
(``R111_DRC_SEEDS``, 11 seeds, and ``R121_DRC_SEEDS``, 12 seeds), this time as ``make
r111_drc_draws`` and ``make r121_drc_draws`` start each draw: from the checkout, with
``-D build=build``, so that every report records its inputs. The draws read the development build
of commit ``f0f6ff5``'s layout inputs, whose routed DEFs have the SHA-256 values of runs 42 and 44
(release 1.1.1 11410097..., release 1.2.1 8960c78b...); ``make -j2 r111_gds r121_gds`` found
nothing to do before the draws. The whole sign-off's own draw of run 42 (seed 0) is the thirteenth
and fourteenth draw of the tables, as in run 43.

Draws
-----

The 23 draws ran from 14:52 to 17:34 on 23 December 2026, seven side by side, each as

.. code-block:: text

   signoff run signoff/pershore_fpc_r1NN.toml --only drc --seed S -j 2 -D build=build \
       --out build/r1NN/signoff/drc_seedS

which is the make targets' command at ``CORES=2``; the targets run their draws one after another,
and these ran side by side to take the machine's cores. Every draw ended ``PASS drc 3 of 3 items``
with no judged marker, in 2,053 to 2,234 s on release 1.1.1 and 2,146 to 2,758 s on release 1.2.1.
Each report names the routed DEF, the GDS and ``design.json`` of its part among its inputs.

Result
------

``make r111_drc_die`` and ``make r121_drc_die`` read every draw folder that the seeds name and the
whole sign-off's own, and compare the table with run 43's:

.. code-block:: text

   whole die: 294 of 294 windows checked by 12 draws of build/r111/10_eco.def (sha256 11410097beea...), 0 with judged markers
   294 rows written to build/r111/reports/drc_die.tsv, the summary to build/r111/reports/drc_die.txt
   the table equals runs/43_r111_drc_windows.tsv
   PASS drc whole die: 294 of 294 windows checked by 12 draws, 0 with judged markers

   whole die: 294 of 294 windows checked by 13 draws of build/r121/10_eco.def (sha256 8960c78b3710...), 0 with judged markers
   294 rows written to build/r121/reports/drc_die.tsv, the summary to build/r121/reports/drc_die.txt
   the table equals runs/43_r121_drc_windows.tsv
   PASS drc whole die: 294 of 294 windows checked by 13 draws, 0 with judged markers

Every window of both dies has been checked by the sign-off's own DRC on the routed DEF and GDS of
each hand-off part, with no marker in a judged rule. The tables equal run 43's, window by window and
marker by marker, so they are not committed again: ``runs/43_r111_drc_windows.tsv`` and
``runs/43_r121_drc_windows.tsv`` are the tables of these draws too. 82 windows of release 1.1.1 and
67 of release 1.2.1 were checked by one draw only.

Each draw counts 55,530 to 65,558 stock markers, 288,570 over release 1.1.1's die and 302,768 over
release 1.2.1's, each window counted once, in the rules that stock blocks break too. The sign-off
counts these and does not judge them.

The seeds were chosen by reckoning the sign-off's window draw outside the project, as run 43
describes. The tables take each draw's windows only from its own window files.
