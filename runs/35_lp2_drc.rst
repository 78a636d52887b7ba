Second low-power layout of release 1.1: whole-die DRC
=====================================================

Run 35 checks every DRC window of the second low-power layout (``build/lp2/10_eco.def``, SHA-256 62042ba161443acd3ff4d23386349cf32c216ae74ea74aff1ab1cc491e37a34a, the DEF of runs 33 and 34) with the sign-off's own DRC. A draw of ``signoff run signoff/pershore_fpc_lp2.toml --only drc --seed N`` checks 59 of the die's 294 windows (9.9694 x 9.4693 um, 21 columns by 14 rows), so the layout was drawn with 15 seeds, each in its own folder ``build/lp2/signoff/drc_seedN`` (``make lp2_drc_draws`` runs them one after another). The draws read the development build's GDS (SHA-256 b78494d1...), and every report's ``gds/wires`` and ``gds/cells`` items held it to the routed DEF.

Choosing the seeds
------------------

The draw ranks each window by a hash of the top's name, the seed and the window, divided by a weight that grows with the signal wires the window holds (run 25, "Choosing the seeds"). As for run 30, this ranking was reckoned outside the project: the wires of each window were counted from the routed database and the hash was evaluated for seeds 1 to 200,000. A greedy cover then chose 15 seeds whose 59 windows together take in all 294: 1, 3015, 3042, 17822, 23895, 41361, 45509, 46434, 62054, 72588, 89053, 92423, 94088, 101274 and 145299 (``LP2_DRC_SEEDS`` in ``flow/lp2.mk``). The reckoning named each of the 15 draws' 59 windows exactly. No draw was started and stopped, and the table takes a draw's windows only from its own window files, never from the reckoning.

Please note that this step used knowledge of the sign-off's internals to pick seeds. No check was changed, wrapped or reproduced, and every window was checked by the sign-off itself.

Draws
-----

The 15 draws ran from 18:44 to 20:35 in four groups of two to five, beside runs 34 and a dry run of CI, with ``-j 2`` or ``-j 3``, and took 16 to 29 minutes each (the drc check's own time, 967 to 1,706 s). Every one ended ``PASS drc 3 of 3 items`` with no judged marker.

Result
------

``make lp2_drc_die`` reads every folder named by ``LP2_DRC_SEEDS``, writes the table and compares it with the committed ``runs/35_lp2_drc_windows.tsv``:

.. code-block:: text

   whole die: 294 of 294 windows checked by 15 draws of build/lp2/10_eco.def (sha256 62042ba161443acd3ff4d23386349cf32c216ae74ea74aff1ab1cc491e37a34a), 0 with judged markers
       seed1      checked 59, alone 2: 19,1 19,10
       seed92423  checked 59, alone 7: 1,0 13,7 14,8 3,11 7,11 9,13 10,13
       seed145299 checked 59, alone 5: 4,0 20,5 5,6 13,11 20,12
       ...
   the table equals runs/35_lp2_drc_windows.tsv
   PASS drc whole die: 294 of 294 windows checked by 15 draws, 0 with judged markers

50 windows were checked by one draw only. The target was seen to fail with the last seed left out:

.. code-block:: text

       5 of 294 windows were checked by no draw: 4,0 20,5 5,6 13,11 20,12
   FAIL drc whole die: 289 of 294 windows checked by 14 draws, 0 with judged markers

Stock markers
-------------

Markers of the rules that stock blocks break too are counted apart by the sign-off and not judged. Summed over the die, each window counted once from the first draw that checked it and each marker in the window that holds its centre:

.. code-block:: text

   rule            markers  windows  most in a window (column,row markers)
   V5.M6.AUX.2       59276      294  7,1 377, 7,12 375, 16,11 363
   V7.M8.AUX.2       49902      294  7,1 450, 7,12 450, 7,0 324
   V2.M3.AUX.2       46014      282  2,1 210, 5,1 210, 9,1 210
   V6.M7.AUX.2       41585      294  7,1 375, 7,12 375, 7,0 270
   V4.M5.AUX.2       33268      294  7,1 300, 7,12 300, 7,0 216
   M1.S.2            20533      279  8,4 118, 12,4 115, 9,4 110
   LIG.S.4-5         20504      279  8,4 112, 9,4 110, 11,4 109
   M5.W.2             8317      294  7,1 75, 7,12 75, 7,0 54
   M4.S.5             4620      261  10,5 62, 8,8 60, 7,8 57
   M5.S.5              566      131  10,5 17, 10,7 16, 8,8 14
   LIG.LISD.S.7        376        4  9,0 184, 9,13 184, 14,4 4
   V0.S.1              211       40  9,0 46, 9,13 46, 2,8 9
   M4.S.3               42       22  11,7 4, 2,1 3, 13,0 2
   M4.S.4               20       13  16,1 2, 16,6 2, 8,7 2
   GATE.S.1             11        1  9,2 11
   V1.S.4               10        5  12,0 4, 11,0 2, 13,0 2
   all              285255

The die carries 285,255 stock markers in 16 rules, against 284,461 on the first low-power layout (run 30), the same rules. ``GATE.S.1`` again has 11 markers in one window, 9,2 here and 10,2 there, as on the first layout where an RVT flop abuts an RVT filler.

Not run or unchecked
--------------------

- 50 windows were checked by one draw only.
- Where the 11 ``GATE.S.1`` markers stand was read from the window only, not traced to the cells on this layout.
- The release run's GDS differs from the development GDS in its date fields only (run 34), and the draws read the development GDS.
