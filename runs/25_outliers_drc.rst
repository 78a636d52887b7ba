Release 1.1: whole-die DRC
==========================

Run 25 checks every DRC window of release 1.1's routed layout (``build/outliers/15_repair.def``, SHA-256 fed723b2f36173778e0032696e5fa78ed90f4db77e3d77fd8e6213a5fffcb22e) with the sign-off's own DRC. A draw of ``signoff run signoff/pershore_fpc_outliers.toml --only drc --seed N`` checks 59 of the die's 294 windows (9.9694 x 9.4693 um, 21 columns by 14 rows from the die's origin), so the layout was drawn with 22 seeds, each in its own folder ``build/outliers/signoff/drc_seedN``. The draws ran on ``build/drc_copy/outliers``, a byte copy of the routed DEF and of the development build's GDS streamed from it (SHA-256 8f9d92a3...), so that the build could be rebuilt meanwhile. Every draw's report names the DEF's SHA-256 among its inputs, and its ``gds/wires`` and ``gds/cells`` items found the GDS equal to the database read from that DEF.

Choosing the seeds
------------------

The draw is not uniform. It favours windows that hold more signal wires, as the sign-off's ASAP7 module states where it picks them, so windows over the four SRAMs and in the corners, which hold a few percent of the busiest window's wires, come up in about one draw of a hundred. Run 23's 38 draws of release 1.2 took one window 20 times and 15 windows never. A draw's pick depends on the layout as well as the seed, because the wires weight it: seeds 1 and 2 drew 53 and 54 of the same 59 windows on releases 1.1 and 1.2. So the same seed list does not serve both layouts, and each layout's table reads only its own draws.

The seeds were chosen in two steps.

- Common windows. A draw was started in a scratch folder with ``-j 1``, its window files were read once cut (``scripts/drc_windows.py`` maps each file to its window), and the draw was stopped and its folder removed. 50 seeds of release 1.1 (3 to 68) and 37 of release 1.2 (22, 23 and 40 to 74) were read this way. A seed whose windows held windows that no kept draw had was then drawn in full with ``-j 2``. The stopped draws are not counted anywhere. After 87 such reads, 17 windows had been taken by no kept draw of either layout, 15 of them by no read either.
- Rare windows. The draw ranks each window by a hash of the top's name, the seed and the window, divided by a weight that grows with the signal wires the window holds. The hash alone was evaluated outside the project for seeds 1,000 to 24,401,000, and six seeds were kept that each rank three of the 17 windows near the top of the draw however few wires they hold: 406864, 2417622, 1883275, 16051915, 9301688 and 5133245. Each was then drawn in full on both layouts, and each took its three windows on both. The table takes a draw's windows only from its own window files, never from the hash.

Draws
-----

The 22 draws ran from 23:22 to 02:15 with ``-j 2``, six to ten side by side beside the reads of other seeds, and took 28 to 45 minutes each (the drc check's own time in each report). Every one ended ``PASS drc 3 of 3 items`` with no judged marker. The windows that a draw alone took are listed by ``make outliers_drc_die``.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Chosen by
     - Windows taken by no other draw
   * - 1, 2
     - the first two seeds, drawn before any read, to compare the two layouts
     - none
   * - 5, 6, 10, 13, 15, 27, 28, 30, 34, 36, 37, 41, 46
     - reading their windows first
     - 20 windows, one to four a draw (seed 28 none)
   * - 116023
     - the hash, for 1,13 and 8,13
     - 1,13 and 8,13
   * - 406864, 1883275, 2417622, 5133245, 9301688, 16051915
     - the hash, for the 17 windows that no draw had taken
     - 15 windows, two or three a draw

Seed 116023 replaced the two read seeds (40 and 53) that had been kept for windows 1,13 and 8,13, and a draw of seed 87562, kept for 0,1 and 11,0, was stopped once seed 41 had taken them. Neither stopped draw is counted.

Result
------

``make outliers_drc_die`` reads every folder named by ``OUTLIERS_DRC_SEEDS`` in ``flow/outliers.mk``, writes the table and compares it with the committed ``runs/25_outliers_drc_windows.tsv``:

.. code-block:: text

   die 0.000 0.000 209.358 132.570 um, 21 x 14 = 294 windows of 9.9694 x 9.4693 um (window size 10 um)
       seed1      59 windows, 0 judged and 64660 stock markers, drc pass, shapes within 2.168 um of every cut edge, at most 32 stray tap shapes; build/outliers/signoff/drc_seed1/drc
                  run pershore_fpc-outliers on build/drc_copy/outliers/15_repair.def fed723b2f361, build/drc_copy/outliers/pershore_fpc.gds 8f9d92a3ac99
       ...
   whole die: 294 of 294 windows checked by 22 draws of build/outliers/15_repair.def (sha256 fed723b2f36173778e0032696e5fa78ed90f4db77e3d77fd8e6213a5fffcb22e), 0 with judged markers
       seed1      checked 59, alone 0
       seed2      checked 59, alone 0
       ...
       seed5133245 checked 59, alone 2: 0,13 11,13
       seed9301688 checked 59, alone 2: 7,11 7,13
       seed16051915 checked 59, alone 3: 0,0 8,0 10,0
       ...
   windows holding most stock markers: 7,1 (69.786 9.469 79.755 18.939) 1581, 7,12 (69.786 113.631 79.755 123.101) 1575, 14,10 (139.572 94.693 149.541 104.162) 1432, 14,5 (139.572 47.346 149.541 56.816) 1418, 13,5 (129.603 47.346 139.572 56.816) 1413
   294 rows written to build/outliers/reports/drc_die.tsv, the summary to build/outliers/reports/drc_die.txt
   the table equals runs/25_outliers_drc_windows.tsv
   PASS drc whole die: 294 of 294 windows checked by 22 draws, 0 with judged markers

Stock markers
-------------

Markers of the 15 rules that stock blocks break too are counted apart by the sign-off and not judged. Summed over the die, each window counted once from the first draw that checked it and each marker in the window that holds its centre:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Windows holding any
     - Most in a window (column,row markers)
   * - V5.M6.AUX.2
     - 66,436
     - 294
     - 14,5 429, 13,5 422, 16,10 421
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
     - 20,539
     - 278
     - 5,11 114, 6,3 105, 6,5 103
   * - LIG.S.4-5
     - 20,504
     - 278
     - 5,11 114, 6,5 106, 13,12 101
   * - M5.W.2
     - 8,317
     - 294
     - 7,1 75, 7,12 75, 7,0 54
   * - M4.S.5
     - 5,790
     - 266
     - 15,10 80, 14,10 76, 15,5 70
   * - M5.S.5
     - 892
     - 173
     - 15,10 34, 14,10 24, 5,3 20
   * - LIG.LISD.S.7
     - 376
     - 4
     - 9,0 184, 9,13 184, 12,2 4
   * - V0.S.1
     - 103
     - 12
     - 9,0 46, 9,13 46, 16,11 2
   * - M4.S.3
     - 80
     - 41
     - 4,1 4, 3,12 4, 14,12 4
   * - M4.S.4
     - 44
     - 26
     - 14,12 4, 19,7 3, 17,10 3
   * - V1.S.4
     - 10
     - 3
     - 13,0 8, 11,0 1, 11,1 1
   * - all 15 rules
     - 293,860
     - 
     - 

The windows over the plane SRAMs (7,1 and 7,12) hold the most, about 1,580 each, all of them in the V4 to V7 via rules (``V*.AUX.2``) and ``M5.W.2``. ``LIG.LISD.S.7`` and ``V0.S.1`` lie almost all in windows 9,0 and 9,13 (184 and 46 in each), along the three columns of 46 ``TIEHIx1`` cells that tie the unused inputs of each histogram register file at its west edge, where one tie cell abuts the next. These are rules of the cells' own layers where stock cells abut, so they are listed and were not changed. No judged rule has a marker anywhere on the die.

Failing inputs
--------------

The target was seen to fail before it passed, each time on the same draw folders:

- With seed 16051915 left out (``OUTLIERS_DRC_SEEDS`` without it), the three windows it alone took went unchecked, and the table differed from the committed one: ``3 of 294 windows were checked by no draw: 0,0 8,0 10,0``, ``FAIL drc whole die: 291 of 294 windows checked by 21 draws`` (exit 2 from make).
- With release 1.2's draw of seed 40 added to the 22, the script refused it: ``draws seed40_of_1.2 were not run on build/outliers/15_repair.def (no input of that SHA-256)`` and ``are not runs of pershore_fpc-outliers``, and ended ``FAIL`` (exit 1).
- The first run, before the table was committed, ended ``FAIL`` with ``no committed table to compare``.

Not checked
-----------

- Every window was checked once at least, but 37 windows by one draw only (the table's ``draws`` column names them). A window is cut with a 0.6 um margin of whole shapes around it, and no window's markers differed between the draws that checked it.
- Every draw read the same GDS, the development build's stream of the routed DEF, not the file that run 13's checkout wrote. The ``gds/wires`` and ``gds/cells`` items held it to the routed DEF in every draw. No GDS was streamed again for this run.
- Reading a started draw's windows and stopping it took the sign-off's first stages only. Some thirty further reads were lost unread when the build disk filled for a few minutes at 00:50, and their seeds were read again or not used. The three full draws running then (seeds 5, 6 and 46) finished with every window's deck log complete and their reports passing.
- Release 1.0's layout, of which release 1.1 keeps every cell in place, stays sampled as before (59 windows a draw). Its whole-die DRC was not run, since release 1.1 supersedes it.
- Stock-rule markers are counted, not judged, as the sign-off does. Whether the chip's own deck waives the same rules is for the chip team to settle.
