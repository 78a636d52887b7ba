Release 1.2: release run
========================

Run 24 is one ``make drop_clear_signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=8`` from a clean clone of commit ``bf7edf2``, with the locked files beside the checkout, an empty ``build/`` folder and an empty ``HOME``. It built release 1.0 to its routed DEF (for the pin table), release 1.1's patched sources, the grade's synthesis and global placement, revision B from its spare stage to its GDS, then release 1.2's patched sources and their synthesis, wrote the gate table again from both netlists and found it equal to ``eco/drop_clear_patch.tsv``, ran the patch, routing and final stages, the GDS, the pictures, the changed masks, the new paths and the hand-off report, and then the sign-off and the project's checks. It took 42.0 minutes in all.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  frozen       10 of 10 items passed, 447 s
   PASS  drc          3 of 3 items passed, 1665 s
   PASS  routing      6 of 6 items passed, 1735 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pershore_fpc_1g-drop-clear: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  pershore_fpc_floorplan  utilization at the start of placement 53.4% (target 53%) utilization with 2112 spare cells (254.7 um2) 54.4% ...
   PASS  pershore_fpc_insertion_delay  clk 327.3 gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk sinks 20593; ... worst 327.3 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +124.2;lane 1 +145.6;
   PASS  pershore_fpc_slvt_share  1.71% SLVT (1585 of 92423 placed logic cells, limit 32%)
   PASS  pershore_fpc_scan_flush  16 chains, 20686 flops, lengths 1372/1372/1372/1372/1373/1372/1372/1372/1372/1373/1372/1372/1372/1372/1373/103
   PASS  pershore_fpc_xcheck  rtl 0 unknown in 1199 clk and 300 reg_clk checks; netlist 0 unknown in 1199 clk and 300 reg_clk checks
   PASS  pershore_fpc_spares  PASS spare check: 7 of 7 passed
   project checks: 0 failed, 0 open

``record`` compared the 15 figures of run 23 with this run's and found each equal. The patch stage took the same nine spares, the routing stage routed the same 24 nets with no violation, and the worst new paths were run 22's (+195.6 ps setup at SS, +32.6 ps hold at FF in both modes).

Routed DEFs
-----------

After the release run, the same checkout ran ``make grade_1g_eco outliers_repair`` (2.7 minutes). Every routed DEF has the SHA-256 recorded for it, and release 1.2's is the one that runs 22 and 23 judged:

=================================================  ====================================================================
Routed DEF                                         SHA-256
=================================================  ====================================================================
Release 1.0, ``build/10_eco.def``                  ``23173a2910d0c3123bb37a55488466bc488af627544408d79b412421de105f8d``
Release 1.1, ``build/outliers/15_repair.def``      ``fed723b2f36173778e0032696e5fa78ed90f4db77e3d77fd8e6213a5fffcb22e``
Grade, ``build/1g/10_eco.def``                     ``20c877480ff30f2a8949842a2e76376313de71b1d19ddc13ac2c1e2b1a38dcf6``
Revision B, ``build/1g_spares/10_eco.def``         ``59c37fccf11907c2df169598a9f05a65dc12794fa1b5419d63d24ee4c2732df9``
Release 1.2, ``build/drop_clear/13_final.def``     ``263b54c81836f6222d3f69d9caebce8eba73f59209c26b0d93264b67f7108fe7``
=================================================  ====================================================================

The GDS is not compared by its SHA-256, because each stream writes the date into its cell records. The GDS that the DRC draws of run 23 read and the one of the sign-off were compared record by record, and they differ only in those dates (16,208,555 records).

Views
-----

``make drop_clear_views`` in the same checkout wrote the views and read them back clean:

.. code-block:: text

   PASS  model clock_to_output clk worst 404.58 ps (scan_out[1]) in the model, 404.81 ps (scan_out[1]) in the block
   PASS  signoff def            the report judged this 13_final.def
   PASS  signoff gds            the report judged this pershore_fpc.gds
   PASS  readback setup ss      111.1 ps from the views, 111.3 ps at sign-off
   PASS  readback hold ff       7.3 ps from the views, 7.4 ps at sign-off
   views: 15 passed, 0 failed
   compare_lef: 389 and 389 pins, 1 and 1 obstruction blocks, 0 differences

The abstract equals revision B's pin for pin. It is not equal byte for byte, because the final database, read from the DEF, lists VDD and VSS first. ``scripts/compare_lef.py`` was seen to fail on a copy with one VDD strap 40 nm wider. Each timing model was written in a session of its own corner. The views hold the patch table (``pershore_fpc_patch.tsv``), the spare table with the gate that uses each spare (``pershore_fpc_spares.tsv``) and the changed masks (``pershore_fpc_masks.tsv``).

CI
--

``make drop_clear_test drop_clear_mutants`` from a clean clone of ``b782d3d`` with an empty ``HOME`` took 6.1 minutes on two cores: the model's 30 tests, the vectors against their generator, the bench (8 runs) on the 1.2 RTL, and the four hand-made mutants of the clear, each caught by the bench after the unmutated copy passed.
