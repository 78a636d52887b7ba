Release 1.2: the patch and its first routed layout
==================================================

Release 1.2 clears ``DROP_COUNT`` on a write and reads ``ID`` as 0x5046_0122. It is made on revision B's routed database (``build/1g_spares/10_eco.odb``, SHA-256 of its DEF 59c37fcc...732df9) from revision B's spare cells, in ``build/drop_clear`` (``make drop_clear_gds``, eight threads, the flow of commit ``f0ae6a4``). This first layout closed every check it was given, so there was no closure step and there are no further layout records.

Gate table
----------

``scripts/drop_clear_table.py`` reads revision B's routed netlist and the patched RTL's synthesis (``build/drop_clear/synth.v``, 1.0 ns) and writes ``eco/drop_clear_patch.tsv`` in 1.5 minutes. It found exactly one register that revision B lacks, ``u_regs.drop_clear_select``, and checked that the table's select logic computes its next state over the 19 registers that feed it. Every existing net was found by its function:

.. code-block:: text

   table: 9 spare cells (AOI22x1 1, BUFx2 1, INVx1 2, NAND2x1 1, NOR2x1 3, SDFHx1 1), 37 pins moved
     (35 count reset pins of 106 cells that feed only the count), nets: core_access _025339_,
     core_access_n _025338_, core_write _043634_, drop_address net1173, access_done_n _020157_,
     release_read u_regs.release_read, core_reset net3647

The count's fan-in cone holds 150 cells, of which 106 feed only the count. Their 35 pins on the core reset tree move to the new reset nets, 27 to ``drop_reset_n`` (from ``net2871`` and ``net2872``) and 8 to ``drop_reset`` (from ``net2852``, ``net3627`` and ``net3647``). No cell outside those 106 reads the reset for the count. The clear joins the reset at ``net3647``, the branch that most of the count's high reset pins leave. Bit 4's read term (``_080428_`` A1) moves from ``release_read`` to a low tie, and ``reg_rdata[5]``'s D moves to ``release_bit5``.

Spares used
-----------

The patch stage (``flow/drop_clear_patch.tcl``) placed each gate by the cells it joins and took the nearest unused spare of its kind. All nine come from three groups south of the register block, g07 (125.4, 10.0 um), g08 (142.5, 10.0 um) and g19 (125.4, 26.2 um):

.. code-block:: text

   patch: drop_decode_n      NAND2x1  spare_g07_nand2x1_3        2.52 um from its cells
   patch: drop_select_next   AOI22x1  spare_g07_aoi22x1_2        2.07 um from its cells
   patch: drop_select        SDFHx1   spare_g07_sdfhx1_2         2.12 um from its cells
   patch: drop_clear         NOR2x1   spare_g19_nor2x1_4         7.97 um from its cells
   patch: drop_reset_nor     NOR2x1   spare_g19_nor2x1_3        10.18 um from its cells
   patch: drop_reset_buffer  BUFx2    spare_g07_bufx2_1          2.11 um from its cells
   patch: drop_reset         INVx1    spare_g07_invx1_1          2.35 um from its cells
   patch: release_nor        NOR2x1   spare_g08_nor2x1_1         7.61 um from its cells
   patch: release_bit5       INVx1    spare_g08_invx1_1          7.55 um from its cells
   patch: 9 spares used, 37 pins moved, 24 nets changed

The first try placed each gate by the cells of its existing nets alone. ``drop_reset_nor`` then reads only the reset branch ``net2861``, chosen by fewest loads, and went to g47 (column 11, row 3), about 50 um from g07 and g19, which would have stretched the clear's chain across the die. Two changes were made before any routing: the table joins the clear to the branch that the count's reset pins leave (``net3647``), and each gate's place also leans towards the table's gates it connects. The figures above are from that second try. The spare flop kept its clock, scan enable and chain link (``spare_g07_sdfhx1_2_qn`` drives the next flop's hold buffer as before and now also the AOI22 and the clear's NOR2).

Routing
-------

The 24 changed nets are the 8 new nets driven by spare gates, the spare flop's QN net, the 8 existing nets that gain a spare input (``_043634_``, ``net1173``, ``_025339_``, ``_025338_``, ``_020157_``, ``net3647``, ``u_regs.release_read``, ``_052920_``), the reset branches ``net2852``, ``net2871``, ``net2872`` and ``net3627`` that lose pins, and the low ties of g07, g08 and g19. Each lost its wiring in the patch stage. The scratch routing session held every other net as special wiring and routed the 24 in 17 s:

.. code-block:: text

   route: 91357 nets held as special wiring (1967613 shapes), 24 nets to route
   Total wire length = 629 um.  (M2 86, M3 169, M4 198, M5 151, M6 22)
   route: 0 violations after detailed routing
   splice: 24 nets spliced, 0 generated vias added, 91388 nets as they were

The final stage read the spliced DEF and wrote it back unchanged (the same SHA-256, 263b54c8...7108fe7). Running the patch, routing and final stages again gave the same DEF.

Changed masks
-------------

``make drop_clear_masks`` compares the changed nets' wiring with revision B's. Every signal layer and cut changes, because the reset branches that lose pins reach M7 and are routed again whole:

.. code-block:: text

   layer  shapes_before  shapes_after  removed  added
   V1     314            322           100      108
   V2     229            278           117      166
   V3     101            107            91       97
   V4      51             54            51       54
   V5      30             13            30       13
   V6      36              2            36        2
   M1     314            322           100      108    (landing pads of the V1 cuts)
   M2     925           1011           406      492
   M3     545            625           356      436
   M4     249            251           237      239
   M5     157            114           157      114
   M6     105             23           105       23
   M7      55              3            55        3

So the chip makes M1 to M7 and V1 to V6 again, and keeps every base layer, M8, M9, V7 and V8.

Checks on the first layout
--------------------------

``signoff run signoff/pershore_fpc_1g_drop_clear.toml --only frozen,equiv,structure,crossings,routing,placement,goals`` (8 cores, 11 min) passed every check it ran except ``goals``, which failed only because the two bench figures were not measured in that run:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 74 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  crossings    8 of 8 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  frozen       10 of 10 items passed, 271 s
   PASS  routing      6 of 6 items passed, 651 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24, router_violations 0

``crossings`` took the select flop as qualified data behind the synchronized request, through the spare AOI22 as its hold mux, and ``equiv`` proved the final netlist against the patched synthesis with the spare flop in place of ``drop_clear_select``.

The spare check with the patch table passed its seven parts. Reach to unused spares is unchanged at 16.6 um (a high tie), and the kinds the patch took moved least: the worst distance to an unused INVx1 rose from 14.5 to 16.2 um, to a BUFx2 from 14.7 to 16.3 um, to an SDFHx1 from 12.7 to 16.2 um.

Timing of the new paths
-----------------------

At the final stage's extraction (SS, 5% OCV, hold at FF), whole-design setup is +100.4 ps and hold +5.4 ps, on paths the patch does not touch. The new paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - held address to the select flop (``cross_addr[4]`` to ``spare_g07_sdfhx1_2`` D, 1.0 ns crossing bound, SS)
     - +535.1
   * - core reset through the new reset nets to the count (``rst_held`` to ``drop_count[10]``, SS)
     - +195.6
   * - select flop's hold (``u_req_sync.sync_stage[1]`` to ``spare_g07_sdfhx1_2`` D, FF)
     - +32.6
   * - select flop's scan link (to ``gen_lane[1].u_lane.outliers[19]`` SI, FF)
     - +33.9

No hold buffer was needed.

Not checked here
----------------

- The sign-off's timing, power, IR, DRC and LVS ran in the 1.2 sign-off, not on this layout alone.
- The changed nets touch 39 of the die's 294 DRC windows, and the first ``--only drc`` draw checked only part of them (see the sign-off record).
