Release 1.2: whole-die DRC
==========================

Run 26 checks every DRC window of release 1.2's routed layout (``build/drop_clear/13_final.def``, SHA-256 263b54c81836f6222d3f69d9caebce8eba73f59209c26b0d93264b67f7108fe7) with the sign-off's own DRC, ``signoff run signoff/pershore_fpc_1g_drop_clear.toml --only drc --seed N``, each draw in its own folder ``build/drop_clear/signoff/drc_seedN``. Run 23 had already drawn this layout 38 times (its own sign-off's draw, seed 0, and seeds 1 to 39 but 22 and 23) to check the 39 windows that the changed nets touch. Those folders still held their reports and window files, so they count here, and together they had checked 279 of the 294 windows. Seed 40 was drawn in full after a read of its windows showed window 8,13, and the six seeds found for the windows that no draw had taken (run 25, "Choosing the seeds") took the other 14: 406864, 2417622, 1883275, 16051915, 9301688 and 5133245. The new draws ran on ``build/drc_copy/drop_clear``, the copy that run 23's later draws used (the same DEF, and a GDS streamed from it that differs from the sign-off's only in its cell records' dates).

Draws
-----

The seven new draws ran with ``-j 2`` beside release 1.1's and took 29 to 34 minutes each. Every one of the 45 ended ``PASS drc 3 of 3 items`` with no judged marker. Seed 0 is run 23's own draw, on the GDS that run 23 signed off (SHA-256 0130e213...), seeds 1 to 3 ran on the build folder's later stream and the other 41 on its copy (both 35fe6f2d...). Each report's ``gds/wires`` and ``gds/cells`` items held its GDS to the routed DEF.

.. list-table::
   :header-rows: 1

   * - Seeds
     - From
     - Windows taken by no other draw
   * - 0, 1 to 21, 24 to 39
     - run 23
     - 10 windows (seeds 4, 9, 12, 15, 19, 27, 30, 34, 35 and 36, one each)
   * - 40
     - a read of its windows
     - 8,13
   * - 406864, 1883275, 2417622, 5133245, 9301688, 16051915
     - the hash (run 25)
     - 13 windows, one to three a draw

Result
------

``make drop_clear_drc_die`` reads run 23's own draw and every folder named by ``DROP_CLEAR_SEEDS`` and ``DROP_CLEAR_DIE_SEEDS`` in ``flow/drop_clear.mk``, writes the table and compares it with the committed ``runs/26_drop_clear_drc_windows.tsv``:

.. code-block:: text

   die 0.000 0.000 209.358 132.570 um, 21 x 14 = 294 windows of 9.9694 x 9.4693 um (window size 10 um)
   draws:
       seed0      59 windows, 0 judged and 63958 stock markers, drc pass, shapes within 1.872 um of every cut edge, at most 32 stray tap shapes; build/drop_clear/signoff/pershore_fpc/drc
                  run pershore_fpc_1g-drop-clear on build/1g_spares/10_eco.def 59c37fccf119, build/drop_clear/13_final.def 263b54c81836, build/drop_clear/pershore_fpc.gds 0130e21387dc
       ...
   whole die: 294 of 294 windows checked by 45 draws of build/drop_clear/13_final.def (sha256 263b54c81836f6222d3f69d9caebce8eba73f59209c26b0d93264b67f7108fe7), 0 with judged markers
       seed0      checked 59, alone 0
       seed35     checked 59, alone 1: 12,3
       seed40     checked 59, alone 1: 8,13
       seed16051915 checked 59, alone 3: 0,0 8,0 10,0
       ...
   windows holding most stock markers: 7,12 (69.786 113.631 79.755 123.101) 1580, 7,1 (69.786 9.469 79.755 18.939) 1578, 10,5 (99.694 47.346 109.664 56.816) 1439, 17,10 (169.480 94.693 179.450 104.162) 1389, 8,5 (79.755 47.346 89.725 56.816) 1388
   294 rows written to build/drop_clear/reports/drc_die.tsv, the summary to build/drop_clear/reports/drc_die.txt
   the table equals runs/26_drop_clear_drc_windows.tsv
   PASS drc whole die: 294 of 294 windows checked by 45 draws, 0 with judged markers

Stock markers
-------------

Summed over the die, each window counted once from the first draw that checked it and each marker in the window that holds its centre:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Windows holding any
     - Most in a window (column,row markers)
   * - V5.M6.AUX.2
     - 65,612
     - 294
     - 8,5 430, 10,5 428, 17,10 416
   * - V7.M8.AUX.2
     - 49,902
     - 294
     - 7,1 450, 7,12 450, 7,0 324
   * - V2.M3.AUX.2
     - 46,014
     - 282
     - 2,1 210, 5,1 210, 9,1 210
   * - V6.M7.AUX.2
     - 41,585
     - 294
     - 7,1 375, 7,12 375, 7,0 270
   * - V4.M5.AUX.2
     - 33,268
     - 294
     - 7,1 300, 7,12 300, 7,0 216
   * - M1.S.2
     - 20,734
     - 277
     - 10,4 115, 7,8 112, 11,8 111
   * - LIG.S.4-5
     - 20,696
     - 278
     - 8,3 109, 7,8 109, 10,3 107
   * - M5.W.2
     - 8,317
     - 294
     - 7,1 75, 7,12 75, 7,0 54
   * - M4.S.5
     - 6,014
     - 261
     - 10,5 92, 7,7 72, 16,5 70
   * - LIG.LISD.S.7
     - 1,144
     - 100
     - 9,0 184, 9,13 184, 9,1 16
   * - M5.S.5
     - 822
     - 174
     - 8,5 26, 9,5 24, 10,5 24
   * - V0.S.1
     - 295
     - 105
     - 9,0 46, 9,13 46, 9,1 4
   * - M4.S.3
     - 69
     - 40
     - 14,10 5, 17,4 3, 8,8 3
   * - M4.S.4
     - 39
     - 27
     - 14,10 5, 8,8 3, 2,2 2
   * - V1.S.4
     - 10
     - 4
     - 13,0 6, 11,0 2, 12,1 1
   * - all 15 rules
     - 294,521
     - 
     - 

The total is 0.2% above release 1.1's (293,860), and the two windows over the plane SRAMs (7,1 and 7,12) hold the most in both. Two rules differ in kind. ``LIG.LISD.S.7`` (1,144 in 100 windows, against 376 in 4) and ``V0.S.1`` (295 in 105, against 103 in 12) also lie at the tie cells of revision B's 96 spare groups: every one of seed 1's 168 ``LIG.LISD.S.7`` markers lies within 1 um of a spare tie cell. The rest are at the two columns of ``TIEHIx1`` cells at the histogram register files (9,0 and 9,13, 184 and 46 in each), as in release 1.1. Since every window was checked, the grade's strap extensions and their V8 arrays were checked wherever they lie, and no V8 rule has a marker, stock or judged, anywhere on the die.

Failing inputs
--------------

- With seed 35 left out of ``DROP_CLEAR_SEEDS``, window 12,3 went unchecked and the table differed from the committed one: ``1 of 294 windows were checked by no draw: 12,3``, ``FAIL drc whole die: 293 of 294 windows checked by 44 draws`` (exit 2 from make).
- The first run, before the table was committed, ended ``FAIL`` with ``no committed table to compare``. The refusal of another layout's draw was seen on release 1.1's target (run 25).

Routed DEFs
-----------

The whole-die DRC changed no layout. To show that the new script and targets leave every layout as it was, a clean clone of commit ``7da3c5d`` (the script and the targets, before their seed lists), with an empty ``build/`` folder and an empty ``HOME``, ran ``make eco grade_1g_eco grade_1g_spares_eco outliers_repair drop_clear_final THREADS=8 CORES=8`` at a lower priority beside the draws, in 17.5 minutes. Every routed DEF has its recorded SHA-256:

=================================================  ====================================================================
Routed DEF                                         SHA-256
=================================================  ====================================================================
Release 1.0, ``build/10_eco.def``                  ``23173a2910d0c3123bb37a55488466bc488af627544408d79b412421de105f8d``
Release 1.1, ``build/outliers/15_repair.def``      ``fed723b2f36173778e0032696e5fa78ed90f4db77e3d77fd8e6213a5fffcb22e``
Grade, ``build/1g/10_eco.def``                     ``20c877480ff30f2a8949842a2e76376313de71b1d19ddc13ac2c1e2b1a38dcf6``
Revision B, ``build/1g_spares/10_eco.def``         ``59c37fccf11907c2df169598a9f05a65dc12794fa1b5419d63d24ee4c2732df9``
Release 1.2, ``build/drop_clear/13_final.def``     ``263b54c81836f6222d3f69d9caebce8eba73f59209c26b0d93264b67f7108fe7``
=================================================  ====================================================================

The commits after ``7da3c5d`` name the draws' seeds and add the tables, run records and documents, none of which enters a layout.

Not checked
-----------

- 24 windows were checked by one draw only. No window's markers differed between the draws that checked it, although three GDS streams were read.
- Revision B and the grade's first layout, which release 1.2 supersedes, stay sampled as before. Revision B's base layers, M8, M9, V7 and V8 are release 1.2's, so they were checked here, and its other layers were not.
- Stock-rule markers are counted, not judged, as the sign-off does.
