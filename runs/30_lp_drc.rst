Low-power layout of release 1.1: whole-die DRC
==============================================

Run 30 checks every DRC window of the low-power layout (``build/lp/10_eco.def``, SHA-256 92729a581aa4e045aba35c1b3e1fc128566a246825eba4671a541eaaf6d0a5ed, the DEF of runs 28 and 29) with the sign-off's own DRC. A draw of ``signoff run signoff/pershore_fpc_lp.toml --only drc --seed N`` checks 59 of the die's 294 windows (9.9694 x 9.4693 um, 21 columns by 14 rows), so the layout was drawn with 14 seeds, each in its own folder ``build/lp/signoff/drc_seedN`` (``make lp_drc_draws``). The draws read the development build's GDS (SHA-256 aae2032a...), and every report's ``gds/wires`` and ``gds/cells`` items held it to the routed DEF.

Choosing the seeds
------------------

The draw ranks each window by a hash of the top's name, the seed and the window, divided by a weight that grows with the signal wires the window holds (run 25, "Choosing the seeds"). The wires of each window were counted from the routed DEF outside the project, and the hash was evaluated for seeds 1 to 200,000. Checked against release 1.1's 22 kept draws, this reckoning named 58 or 59 of each draw's 59 windows. Fourteen seeds were then chosen so that every window ranked within the first 50 of some seed's 59, leaving a margin for a window that the reckoning misplaces: 8403, 8871, 17890, 78429, 81562, 84716, 98186, 105704, 113780, 117583, 120755, 136470, 141714 and 159168 (``LP_DRC_SEEDS`` in ``flow/lp.mk``). No draw was started and stopped. The table takes a draw's windows only from its own window files, never from the reckoning, and the first three draws took 58, 59 and 59 of the windows it named.

Please note that this step used knowledge of the sign-off's internals to pick seeds. No check was changed, wrapped or reproduced, and every window was checked by the sign-off itself.

Draws
-----

The 14 draws ran from 05:20 to 07:18 with ``-j 2``, three to five side by side beside runs 28 and 29, and took 25 to 35 minutes each (the drc check's own time, 1,492 to 2,125 s). Every one ended ``PASS drc 3 of 3 items`` with no judged marker and 56,346 to 61,307 stock markers. Each draw's ``layout/`` export was deleted after its report was written, to save space; the reports, window files, logs and markers were kept.

Result
------

``make lp_drc_die`` reads every folder named by ``LP_DRC_SEEDS``, writes the table and compares it with the committed ``runs/30_lp_drc_windows.tsv``:

.. code-block:: text

   die 0.000 0.000 209.358 132.570 um, 21 x 14 = 294 windows of 9.9694 x 9.4693 um (window size 10 um)
       seed8403   59 windows, 0 judged and 60086 stock markers, drc pass, shapes within 2.168 um of every cut edge, at most 32 stray tap shapes; build/lp/signoff/drc_seed8403/drc
                  run pershore_fpc_lp on build/lp/10_eco.def 92729a581aa4, build/lp/pershore_fpc.gds aae2032a2f62
       ...
   whole die: 294 of 294 windows checked by 14 draws of build/lp/10_eco.def (sha256 92729a581aa4e045aba35c1b3e1fc128566a246825eba4671a541eaaf6d0a5ed), 0 with judged markers
       seed8403   checked 59, alone 5: 0,0 8,0 8,1 0,2 6,8
       seed17890  checked 59, alone 8: 9,0 19,1 10,7 7,8 4,11 8,11 8,13 9,13
       seed84716  checked 59, alone 1: 14,13
       ...
   the table equals runs/30_lp_drc_windows.tsv
   PASS drc whole die: 294 of 294 windows checked by 14 draws, 0 with judged markers

70 windows were checked by one draw only.

Stock markers
-------------

Markers of the rules that stock blocks break too are counted apart by the sign-off and not judged. Summed over the die, each window counted once from the first draw that checked it and each marker in the window that holds its centre:

.. code-block:: text

   rule            markers  windows  most in a window (column,row markers)
   V5.M6.AUX.2       58552      294  7,1 375, 7,12 375, 17,5 352
   V7.M8.AUX.2       49902      294  7,1 450, 7,12 450, 7,0 324
   V2.M3.AUX.2       46014      282  2,1 210, 5,1 210, 9,1 210
   V6.M7.AUX.2       41585      294  7,1 375, 7,12 375, 7,0 270
   V4.M5.AUX.2       33268      294  7,1 300, 7,12 300, 7,0 216
   M1.S.2            20531      282  8,8 126, 9,8 119, 6,6 115
   LIG.S.4-5         20504      282  8,8 124, 9,8 116, 11,1 110
   M5.W.2             8317      294  7,1 75, 7,12 75, 7,0 54
   M4.S.5             4618      263  12,3 70, 8,4 58, 2,11 54
   M5.S.5              488      123  9,6 20, 13,8 12, 9,5 10
   LIG.LISD.S.7        376        4  9,0 184, 9,13 184, 15,6 4
   V0.S.1              207       42  9,0 46, 9,13 46, 16,10 13
   M4.S.3               43       28  3,2 3, 15,8 3, 3,1 2
   M4.S.4               35       23  3,2 3, 15,8 3, 3,1 2
   GATE.S.1             11        1  10,2 11
   V1.S.4               10        5  15,0 4, 11,0 2, 14,1 2
   all              284461

The die carries 284,461 stock markers against release 1.1's 293,860, fewer on ``V5.M6.AUX.2`` (58,552 against 66,436), ``M4.S.5`` and ``M5.S.5``, as the new routing differs. The via and ``M5.W.2`` markers over the plane SRAMs and the tie-cell markers at the histogram register files (windows 9,0 and 9,13) are release 1.1's, since the grid and the SRAM places are the same. ``GATE.S.1`` is new: 11 markers in window 10,2, at x = 105.88 to 105.97 um, y = 21.53 to 21.62 um, where an RVT ``SDFHx1`` of the builder's snapshot (``u_builder.gen_snapshot[0].lane_weights[394]``) abuts an RVT filler and, in the row below, an RVT ``OA332x1`` ends. The sign-off counts ``GATE.S.1`` among the rules that stock blocks break, so it is listed and not changed. No judged rule has a marker anywhere on the die.

Failing inputs
--------------

The target was seen to fail before it passed, on the same draw folders:

- The first run, before the table was committed, ended ``no committed table to compare`` and ``FAIL`` (exit 2 from make).
- With seed 84716 left out, the one window it alone took went unchecked: ``1 of 294 windows were checked by no draw: 14,13``, ``the table differs``, ``FAIL drc whole die: 293 of 294 windows checked by 13 draws`` (exit 2).
- With release 1.2's draw of seed 40 given as a draw of this layout, the script refused it: ``draws seed40x were not run on build/lp/10_eco.def (no input of that SHA-256)`` and ``are not runs of pershore_fpc_lp``, then ``FAIL`` (exit 2).

Not checked
-----------

- Every window was checked once at least, but 70 windows by one draw only.
- The draws read the development build's GDS. Run 29's checkout streamed its own from a DEF of the same SHA-256, which was not drawn again.
