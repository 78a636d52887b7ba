Pershore-FPC building and testing
=================================

Pershore-FPC is built by make with the tools installed on the machine:

- the ``signoff`` command, which is the project's sign-off
- the synthesis, place and route, simulation and equivalence tools, which the tool notes in ``tools/`` name with their versions and steps
- OpenROAD, Yosys, Verilator, KLayout and Python 3

``tools/`` holds every tool command, and the flow scripts in ``flow/`` use OpenROAD's commands only.

``build/`` is a working folder. On a development machine it is a link to a folder under /var/cache.

Make targets
------------

The routed layouts that these targets rebuild, with their commits and the SHA-256 of each routed DEF, are listed in *Pershore-FPC releases*.

.. list-table::
   :header-rows: 1
   :widths: 25 60 15

   * - Command
     - What it does
     - Time
   * - ``make test``
     - what CI runs (``.ci/run``): the model's tests, the committed vectors against their generator, the bench with coverage and mutants, the flow through stitched global placement with the floorplan and scan check, equivalence of that netlist with the RTL, the early sign-off of the placed layout, ``make outliers_test``, ``make grade_1g_early``, ``make grade_1g_spares_early``, ``make drop_clear_test``, ``make drop_clear_mutants``, ``make lp_test``, ``make lp_early``, ``make lp_gate_check``, ``make lp_mutants``, ``make lp2_test``, ``make lp2_early``, ``make lp2_gate_structure``, ``make lp2_gate_check``, ``make lp2_mutants``, ``make r111_test``, ``make r111_early``, ``make r111_gate_check``, ``make r121_test`` and ``make r121_early``
     - 96 min (CI's run of ``.ci/run`` on commit ``1dc42a0``, 5,780 s)
   * - ``make route``
     - synthesis, floorplan, taps, power grid, scan swap, global placement, scan stitching, detailed placement, clock tree with repair, routing and fill; each stage keeps a checkpoint in ``build/`` and reruns only when its inputs' content changes
     - 5 min
   * - ``make eco``
     - the ECO stage on the routed database (``flow/eco.tcl``), which repairs setup or hold and reroutes the touched nets when the routed slack asks for it, and otherwise keeps the routed layout
     - 1 min
   * - ``make signoff``
     - the above, the ECO stage, the GDS, the layout picture and the hand-off report, then the whole ``signoff run signoff/pershore_fpc.toml`` and the project's own checks (``scripts/project_checks.sh``)
     - 40 min
   * - ``make report``
     - the hand-off report of the final layout (``build/reports/handoff_report.txt``): the insertion delay range per clock at SS and FF with its pins, and each lane's recursion slack at SS with its path, one corner a session
     - 30 s
   * - ``python3 model/gen_cases.py``
     - regenerates the bench's vectors in ``tests/cases/``
     - 5 s
   * - ``make outliers_signoff``
     - release 1.1: the 1.0 flow to its ECO stage, the patched sources in ``build/outliers/src/`` (``eco/outliers_rtl.patch`` and ``eco/outliers_bench.patch`` on a copy of the frozen 1.0 sources), their synthesis, the ECO stages (``flow/outliers_*.tcl``: logic, placement, scan, routing, repair), the GDS, the pictures and the hand-off report, then the whole ``signoff run signoff/pershore_fpc_outliers.toml`` and the project's checks on the ECO layout
     - 32 min
   * - ``make outliers_test``
     - the patched model's tests, its vectors against their generator, and the patched bench
     - 2 min
   * - ``make outliers_views``
     - the hand-off views of the ECO layout in ``build/outliers/views/``, with their read-back check
     - 2 min
   * - ``make outliers_drc_draws``
     - run by hand: draws of the sign-off DRC on release 1.1's routed layout, one for each seed of ``OUTLIERS_DRC_SEEDS``, each in its own folder
     - 30 min a draw
   * - ``make outliers_drc_die``
     - run by hand, not in CI: reads every draw folder of release 1.1's layout, writes the whole-die window table and compares it with the committed one (``runs/25_outliers_drc_windows.tsv``); it exits non-zero when a window is unchecked, a draw read another DEF, or a checked window holds a marker of a judged rule
     - 1.5 min
   * - ``make grade_1g_signoff``
     - the 1 GHz grade: release 1.0's routed DEF for the pin table (``scripts/pin_table.py``), release 1.1's patched sources, then the flow's own stages in ``build/1g/`` with ``GRADE=1g`` (constraints at 1.0 ns from ``constraints/grade.tcl``) and the grade's settings (``flow/grade_1g_settings.tcl``), the GDS, the picture and the hand-off report, then the whole ``signoff run signoff/pershore_fpc_1g.toml`` and the project's checks on the grade's layout
     - 42 min
   * - ``make grade_1g_early``
     - the grade through stitched global placement with its floorplan and scan check, and its early sign-off
     - 6 min
   * - ``make grade_1g_spares_signoff``
     - revision B: the grade's sources and global placement, then the spare stage (``flow/spares.tcl``, settings in ``flow/grade_1g_spares_settings.tcl``) and the flow's own stages from scan stitching in ``build/1g_spares/``, the GDS, the picture with the spares marked and the hand-off report, then the whole ``signoff run signoff/pershore_fpc_1g_spares.toml`` and the project's checks on revision B's layout, the spare check (``scripts/check_spares.py``) among them
     - 30 min
   * - ``make grade_1g_spares_early``
     - revision B through its spare stage and scan stitching with the floorplan and scan check, and its early sign-off
     - 4 min
   * - ``make grade_1g_spares_views``
     - revision B's hand-off views in ``build/1g_spares/views/`` with their read-back check, and the table of spare cells
     - 2 min
   * - ``make grade_1g_spares_check_broken``
     - run by hand: the spare check on two broken copies of revision B's routed DEF (one group removed, one input moved to another group's tie), which must both fail
     - 1 min
   * - ``make drop_clear_signoff``
     - release 1.2: revision B brought up to date, the patched sources in ``build/drop_clear/src/`` (release 1.1's patches, then ``eco/drop_clear_rtl.patch`` and ``eco/drop_clear_bench.patch``), their synthesis at 1.0 ns, the gate table written again from both netlists and compared with ``eco/drop_clear_patch.tsv``, the patch stage (``flow/drop_clear_patch.tcl``), the routing of the changed nets with every other net held (``flow/drop_clear_route.tcl``, ``scripts/splice_nets.py``), the final stage, the GDS, the pictures, the list of changed masks, the new paths in both modes and the hand-off report, then the whole ``signoff run signoff/pershore_fpc_1g_drop_clear.toml`` and the project's checks on the 1.2 layout, the spare check with the patch table among them
     - 40 min
   * - ``make drop_clear_test``
     - the 1.2 model's tests, its vectors against their generator, and the 1.2 bench
     - 2 min
   * - ``make drop_clear_mutants``
     - the four hand-made mutants of the clear (``scripts/drop_clear_mutants.py``), each of which must fail the bench
     - 4 min
   * - ``make drop_clear_views``
     - release 1.2's hand-off views in ``build/drop_clear/views/`` with their read-back check, the abstract compared with revision B's, the patch table, the spare table and the changed masks
     - 2 min
   * - ``make drop_clear_table_check``
     - the gate table written again from revision B's netlist and the patched synthesis, compared with the committed one
     - 2 min
   * - ``make drop_clear_spares_check_broken``
     - run by hand: the spare check on a copy of the 1.2 layout with a used spare input back on its tie, which must fail
     - 1 min
   * - ``make drop_clear_drc_draws``, ``make drop_clear_drc_windows``
     - run by hand: the sign-off's DRC on release 1.2's layout with the seeds of ``DROP_CLEAR_SEEDS`` and ``DROP_CLEAR_DIE_SEEDS``, each in its own folder, and the table of the windows that the changed nets touch with the draws of ``DROP_CLEAR_SEEDS`` that checked them (``scripts/drc_windows.py``)
     - 30 min a draw
   * - ``make drop_clear_drc_die``
     - run by hand, not in CI: reads every draw folder of release 1.2's layout, writes the whole-die window table and compares it with the committed one (``runs/26_drop_clear_drc_windows.tsv``), with the same exits as ``make outliers_drc_die``
     - 3 min
   * - ``make r111_signoff``
     - release 1.1.1, the 800 MHz hand-off part: the second low-power layout's sources with ``eco/r111_rtl.patch``, ``eco/r111_input_rtl.patch``, ``eco/r111_bench.patch``, ``eco/r111_start_rtl.patch`` and ``eco/r111_start_bench.patch`` in ``build/r111/src/``, synthesized and laid out with ``flow/r111_settings.tcl`` on the M9 mesh of ``flow/feed_grid.tcl``, then the whole ``signoff run signoff/pershore_fpc_r111.toml``, the project's checks, the feed check (``scripts/feed_points.py --check``) and the idle power check
     - 55 min
   * - ``make r121_signoff``
     - release 1.2.1, the 1 GHz hand-off part: release 1.2's sources with ``eco/r121_rtl.patch``, ``eco/r121_bench.patch``, ``eco/r121_input_rtl.patch``, ``eco/r121_start_rtl.patch`` and ``eco/r121_start_bench.patch`` in ``build/r121/src/``, synthesized at 1.0 ns and laid out with its spare groups with ``flow/r121_settings.tcl``, then the whole ``signoff run signoff/pershore_fpc_r121.toml``, the project's checks with the spare check, and the feed check
     - 50 min
   * - ``make r111_test``, ``make r121_test``, ``make r111_early``, ``make r121_early``, ``make r111_gate_check``
     - the bench of each part with the runs of the mends (``neighbour_stall``, ``short_resets``, ``held_drop``, ``held_start``), each layout through stitched global placement with its floorplan and scan check and its early sign-off, and release 1.1.1's gate check
     - 2 to 10 min each
   * - ``make r111_rtl_equivalence``, ``make r111_rtl_equivalence_broken``
     - the equivalence checker on release 1.1.1's RTL against a copy with its nine fine and port gate enables tied to ``1'b1``, unit by unit (beat pool, stream units, packer, predictor, lane) with ``test_mode`` free and held at 0, and on a copy whose predictor row words load without ``sum_valid``, where it must find the difference; the first fails while the beat pool's proofs end without an answer (run 46)
     - 50 min, 1 min
   * - ``make survivor_equivalence``, ``make survivor_equivalence_record``, ``make survivor_equivalence_broken``
     - run by hand: the two control mutants that the sign-off leaves alive on both parts against each part's unmodified unit, the code builder's by ABC on cycle models after the equivalence checker gave no answer, the predictor's on the lane with its word pins masked; the checker's own verdicts on both as the record; and broken copies that must not pass. The first fails while the predictor's mutant is undecided (run 46)
     - 60 min, 100 min, 52 min
   * - ``make r111_views``, ``make r121_views``
     - the views of each part in ``build/r111/views/`` and ``build/r121/views/`` with their check, and for release 1.2.1 the spare table
     - 8 min
   * - ``make r111_drc_draws``, ``make r111_drc_die``, ``make r121_drc_draws``, ``make r121_drc_die``
     - run by hand: the sign-off's DRC on each part with the seeds of ``R111_DRC_SEEDS`` or ``R121_DRC_SEEDS`` (11 and 12 seeds, chosen in run 43), each in its own folder, then the whole-die window table of those draws and the whole sign-off's own, compared with the committed table of run 43, which the draws of run 45 equal; the table fails while a window is unchecked
     - 19 to 45 min a draw at ``CORES=2``, by the load beside it; 1 min
   * - ``make lp2_signoff``
     - the second low-power layout of release 1.1: the first one's sources with ``eco/lp2_bench.patch`` and ``eco/lp2_rtl.patch`` in ``build/lp2/src/``, synthesized and laid out as the first with ``flow/lp2_settings.tcl``, whose ``output_path_cells`` fixes every output path at detailed placement, then the whole ``signoff run signoff/pershore_fpc_lp2.toml``, the project's checks with the port-path check, and ``make lp2_idle_check``
     - 33 min
   * - ``make lp2_test``, ``make lp2_early``
     - release 1.1's bench with the added reset case on the second low-power RTL, and that layout through stitched global placement with its floorplan and scan check and its early sign-off
     - 2 min, 7 min
   * - ``make lp2_gate_structure``
     - the clock structure check on ``build/lp2/synth.v`` (``scripts/gate_structure.py``): every flop of a gated group on its own gate, every fine gate on its lane gate
     - 10 s
   * - ``make lp2_gate_check``
     - the gate check with the port gates and the lane-clocked fine gates (``power/gate_checker.sv``, ``power/lp2_gate_check.sv``), each run repeated with ``test_mode`` high
     - 3 min
   * - ``make lp2_mutants``
     - the 47 hand-made mutants of the second layout's enables and gate clocks (``scripts/lp2_mutants.py``), each of which must fail the bench, the gate check or the clock structure check on its own synthesis; two more must survive, and ``make lp2_equivalent_mutants`` proves them equivalent
     - 10 min
   * - ``make lp2_rtl_equivalence``, ``make lp2_rtl_equivalence_broken``, ``make lp2_masked_lane_equivalence``
     - the equivalence checker on the second low-power RTL against release 1.1's at every level, with ``test_mode`` free and held at 0, on two copies with a port gate's enable narrowed, where it must find the difference, and the masked lane proved directly (``formal/README.md``)
     - 9 min, 10 s, 6 min
   * - ``make lp2_levers``, ``make lp2_power_levers``, ``make lp2_levers_tree``, ``make lp2_power_tree``
     - the two lever trials placed, the project's own power runs of the first layout, the trials and the second layout at placement, the trials' clock trees and the same runs after the tree; ``make -j 2`` runs two side by side
     - 6 min, 9 min, 4 min, 10 min
   * - ``make lp2_idle_check``
     - the project's own idle power run on the routed layout with the hand-off extraction, failing above ``LP2_IDLE_LIMIT_MW`` (2.2 mW) without the SRAM estimates (``scripts/idle_power_check.py``)
     - 4 min
   * - ``make lp2_port_paths``, ``make lp2_gated_insertion``
     - the port-path check on the routed netlist, and the insertion range of each gated group at SS and FF
     - 5 s, 1 min
   * - ``make lp2_drc_draws``, ``make lp2_drc_die``
     - run by hand: the sign-off's DRC on the second low-power layout with the seeds of ``LP2_DRC_SEEDS``, each in its own folder, then the whole-die window table compared with ``runs/35_lp2_drc_windows.tsv``
     - 35 min a draw, 2 min
   * - ``make lp2_views``
     - the second low-power layout's hand-off views in ``build/lp2/views/``, with their read-back check
     - 2 min
   * - ``make lp_views_pin_load``
     - the first low-power layout's clock-to-output times against its SS model looked up with and without the pin's own capacitance and timed in a top (run 31)
     - 1 min
   * - ``make lp_signoff``
     - the low-power layout of release 1.1: release 1.1's sources with ``eco/lp_rtl.patch`` in ``build/lp/src/``, their synthesis with RVT allowed (``tools/lp_synth.tcl``, ``flow/lp_settings.tcl``), the flow's stages with the leakage recovery stage (``flow/recover.tcl``) between routing and the ECO stage, the GDS, the picture and the hand-off report, then the whole ``signoff run signoff/pershore_fpc_lp.toml`` and the project's checks on the low-power layout
     - 40 min
   * - ``make lp_test``, ``make lp_early``
     - release 1.1's bench on the low-power RTL, and the low-power layout through stitched global placement with its floorplan and scan check and its early sign-off
     - 2 min, 7 min
   * - ``make lp_gate_check``
     - release 1.1's bench with ``power/gate_check.sv`` bound into the FIFO, predictor and packer, which asserts that each new clock gate pulses exactly in the cycles its registers load (``scripts/lp_gate_check.py``)
     - 1 min
   * - ``make lp_mutants``
     - the 16 hand-made mutants of the new gate enables (``scripts/lp_mutants.py``), each of which must fail the bench or the gate check
     - 7 min
   * - ``make lp_rtl_equivalence``, ``make lp_rtl_equivalence_broken``
     - the equivalence checker on the low-power RTL against release 1.1's, with ``test_mode`` free and held at 0, and on a copy with one FIFO entry's enable dropped under its gate, where it must find the difference
     - see run 28
   * - ``make lp_power_split``, ``make lp_levers``, ``make lp_power_levers``, ``make lp_power``
     - release 1.1's power split from its own sign-off power check, the three lever trials placed in the same outline, the project's own power runs of the trials and of the low-power placement, and of both routed layouts on the workload and idle (``flow/power_run.mk``); ``make -j 2`` runs two side by side
     - 13 min, 3 min, 7 min a run
   * - ``make power_run``, ``make power_idle``
     - the project's own power run of any stage: ``POWER_NETLIST``, ``POWER_DB``, ``POWER_SPEF`` (none at placement), ``POWER_SOURCES``, ``POWER_SETTINGS`` and ``POWER_OUT`` name its inputs and folder
     - 7 min, 1 min
   * - ``make lp_drc_draws``, ``make lp_drc_die``
     - run by hand: the sign-off's DRC on the low-power layout with the seeds of ``LP_DRC_SEEDS``, each in its own folder, then the whole-die window table compared with ``runs/30_lp_drc_windows.tsv``, with the same exits as ``make outliers_drc_die``
     - 35 min a draw, 2 min
   * - ``make lp_views``
     - the low-power layout's hand-off views in ``build/lp/views/``, with their read-back check
     - 2 min
   * - ``make grade_1g_views``
     - the grade's hand-off views in ``build/1g/views/``, with their read-back check
     - 2 min
   * - ``make views``
     - the hand-off views of the routed block in ``build/views/``, then their read-back check (``scripts/check_views.py``, with the read-back timed in OpenSTA); ``ROUTED_DB`` names the routed database and ``SIGNOFF_REPORT`` the sign-off report to compare with
     - 3 min

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``rtl/``
     - the SystemVerilog RTL, one module per file, with the SRAMs, clock gates and synchronizers behind wrappers
   * - ``sim/``
     - our own simulation models of the SRAMs and the clock gate cells, and the scan and four-state benches
   * - ``tb/``
     - the self-checking top-level testbench of release 1.0 (seven runs) and the pending list
   * - ``eco/``
     - the release 1.1 and 1.2 patches of the RTL and of the bench, model and vectors, the table of the read terms that the 1.1 ECO ORs into their flops, release 1.2's gate table (``drop_clear_patch.tsv``, written by ``scripts/drop_clear_table.py``), the low-power layout's clock-gate patch, and the patches of releases 1.1.1 and 1.2.1 (``r111_*``, ``r121_*``)
   * - ``model/``
     - the Python reference model, its decoder and tests, and the vector generator
   * - ``tests/cases/``
     - the generated vectors
   * - ``constraints/``
     - the SDC of the ``func`` and ``shift`` modes, and the period and crossing bound of each speed grade
   * - ``flow/``
     - one Tcl script a stage, and the settings by stage; ``outliers_*`` are the release 1.1 ECO stages, ``grade_1g*`` the 1 GHz grade's make targets and settings, ``grade_1g_spares*`` revision B's, ``spares.tcl`` its spare stage, ``drop_clear*`` release 1.2's stages and make targets, ``lp*`` the low-power layout's, ``r111*`` and ``r121*`` those of releases 1.1.1 and 1.2.1, ``feed_grid.tcl`` their M9 mesh, ``recover.tcl`` the leakage recovery stage, and ``power_run.mk`` with ``activity_power.tcl`` the project's own power run
   * - ``scripts/``
     - the project's own checks (the spare check among them), the scripts that the ECOs and the grade run (patches, gate table, splice of routed nets, changed masks, DRC windows, pin table, design files, mutants of the clear and of the low-power gates, the gate check) and the power comparison, the activity probe and the power table
   * - ``signoff/``
     - the sign-off configurations of release 1.0, of the release 1.1 ECO, of the 1 GHz grade, of its revision B, of release 1.2, of the low-power layouts and of releases 1.1.1 and 1.2.1 with their feed points, and the locked limits of 1.0, of the grade and of the low-power layout
   * - ``power/``
     - the gate check bound into the low-power RTL, the idle bench and the activity counter of the project's own power run
   * - ``formal/``
     - the wrappers of the low-power equivalence proofs
   * - ``tools/``
     - the tool commands, the synthesis script and the tool notes
   * - ``runs/``
     - the runs table, ``signoff.csv`` and a record of each run that decided something
   * - ``doc/``
     - the specification, the integration notes, the release notes and these building notes
