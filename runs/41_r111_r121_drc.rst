Releases 1.1.1 and 1.2.1: whole-die DRC draws
==============================================

Run 41 draws the sign-off's own DRC over more of each hand-off part's die than one sign-off does. A
draw of ``signoff run CONFIG --only drc --seed N`` checks 59 of the die's 294 windows (9.9694 x
9.4693 um, 21 columns by 14 rows). The draws read the GDS files of run 40's clean checkout
(``build/r111/pershore_fpc.gds`` and ``build/r121/pershore_fpc.gds``, whose routed DEFs have the
SHA-256 values of runs 39 and 40), and each report's ``gds/wires`` and ``gds/cells`` items held the
GDS to its routed DEF.

Seeds
-----

The seeds are plain: 2 to 27 in order for each part, the same as the defaults of
``R111_DRC_SEEDS`` and ``R121_DRC_SEEDS``, and none was chosen from a reckoning of which windows a
seed would draw. The table also takes the whole sign-off's own draw of run 40. 52 draws ran from
23:24 on 22 December to 03:08 on 23 December 2026, each with ``-j 2``, two to seven side by side, beside run 40 and a
dry run of CI. The drc check took 1,018 to 1,166 s in each, and every one ended ``PASS drc 3 of 3
items`` with no judged marker.

Result
------

``make r111_drc_die`` and ``make r121_drc_die`` read every folder that the seeds name, write the
table and compare it with the committed ``runs/41_r111_drc_windows.tsv`` and
``runs/41_r121_drc_windows.tsv``:

.. code-block:: text

   whole die: 272 of 294 windows checked by 27 draws of build/r111/10_eco.def (sha256 b8cf9e12...), 0 with judged markers
       22 of 294 windows were checked by no draw: 0,0 2,0 7,0 8,0 9,0 10,0 19,0 7,1 7,2 10,2 and 12 more
   the table equals runs/41_r111_drc_windows.tsv
   FAIL drc whole die: 272 of 294 windows checked by 27 draws, 0 with judged markers

   whole die: 276 of 294 windows checked by 27 draws of build/r121/10_eco.def (sha256 caff1b7b...), 0 with judged markers
       18 of 294 windows were checked by no draw: 0,0 2,0 7,0 8,0 9,0 19,0 7,1 15,1 7,2 7,11 and 8 more
   the table equals runs/41_r121_drc_windows.tsv
   FAIL drc whole die: 276 of 294 windows checked by 27 draws, 0 with judged markers

No checked window holds a judged marker. The whole die is **not** checked, and the target fails as
it should:

- Release 1.1.1, 22 windows unchecked (column,row): 0,0 2,0 7,0 8,0 9,0 10,0 19,0 7,1 7,2 10,2 20,5
  8,10 7,11 7,12 8,12 0,13 7,13 8,13 9,13 10,13 11,13 20,13.
- Release 1.2.1, 18 windows unchecked: 0,0 2,0 7,0 8,0 9,0 19,0 7,1 15,1 7,2 7,11 7,12 8,12 0,13
  7,13 8,13 9,13 19,13 20,13.

Most of them lie in columns 7 to 10 of the three rows nearest each edge, over the SRAMs of lane 0
(north) and lane 1 (south), and in the die's corners. These windows hold few signal wires, so a draw,
which favours windows with more wires, seldom takes them. Later draws added a window or two each:
seeds 2 to 15 had checked 263 and 265 windows. 9 windows of release 1.1.1 and 15 of release 1.2.1
were checked by one draw only.

Each draw counts 58,429 to 66,554 markers, 282,369 in all on release 1.2.1, in the 15 rules that
stock blocks break too. The sign-off counts these and does not judge them.

Not run
-------

- Further plain seeds, which would add about one window a draw.
- A cover of the unchecked windows by seeds chosen from a reckoning of the draw, as runs 30 and 35
  used. That reckoning models the sign-off's own choice of windows outside the sign-off.
