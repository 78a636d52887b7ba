# RELEASE 1.2: DROP_COUNT CLEAR, METAL ONLY
# Release 1.1's patched sources with the clear's RTL and bench patches on top, synthesized at
# 1.0 ns as the proof's reference, and the change made on revision B's routed layout from its
# spare cells alone.
DROP_CLEAR = $(BUILD)/drop_clear
DROP_CLEAR_SOURCES = $(DROP_CLEAR)/src
DROP_CLEAR_PATCHES = $(OUTLIERS_PATCHES) eco/drop_clear_rtl.patch eco/drop_clear_bench.patch
DROP_CLEAR_CONFIG := signoff/pershore_fpc_1g_drop_clear.toml
DROP_CLEAR_RTL = $(sort $(wildcard $(DROP_CLEAR_SOURCES)/rtl/*.sv))

.PHONY: drop_clear_sources drop_clear_synth drop_clear_test

$(DROP_CLEAR)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES
# The patched copy's own design file points into the copy, and the grade's runs it at 1.0 ns.
$(DROP_CLEAR)/stamps/sources.sha: INPUTS = $(DROP_CLEAR_PATCHES) scripts/outliers_design.py scripts/grade_design.py \
    $(shell find $(FROZEN_SOURCES) -type f | sort)
$(DROP_CLEAR)/design.json: $(DROP_CLEAR)/stamps/sources.sha
	rm -rf $(DROP_CLEAR_SOURCES)
	mkdir -p $(DROP_CLEAR_SOURCES)
	cp -r $(FROZEN_SOURCES) $(DROP_CLEAR_SOURCES)/
	for patch in $(DROP_CLEAR_PATCHES); do patch -d $(DROP_CLEAR_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/outliers_design.py $(DROP_CLEAR_SOURCES) > $(DROP_CLEAR)/patched_design.json
	python3 scripts/grade_design.py $(DROP_CLEAR)/patched_design.json --clock clk=1.0 > $@

drop_clear_sources: $(DROP_CLEAR)/design.json

# SYNTHESIS
# The reference of the proof: the patched RTL synthesized with the grade's script and settings.
$(DROP_CLEAR)/stamps/synth.sha: INPUTS = $(SYNTHESIS_SCRIPT) flow/settings.tcl $(GRADE_1G_SETTINGS) $(SDC) \
    constraints/grade.tcl $(DROP_CLEAR_RTL)
$(DROP_CLEAR)/synth.v: $(DROP_CLEAR)/design.json $(DROP_CLEAR)/stamps/synth.sha
	@mkdir -p $(DROP_CLEAR)/logs $(DROP_CLEAR)/reports
	GRADE=1g FLOW_SETTINGS=$(GRADE_1G_SETTINGS) RTL_FILES="$(DROP_CLEAR_RTL)" NETLIST=$@ \
	    STAGES=$(DROP_CLEAR)/synth_stages REPORTS=$(DROP_CLEAR)/reports \
	    $(SYNTHESIZE) > $(DROP_CLEAR)/logs/synth.log 2>&1 || { tail -20 $(DROP_CLEAR)/logs/synth.log; exit 1; }

drop_clear_synth: $(DROP_CLEAR)/synth.v

# CONTINUOUS INTEGRATION
# The patched model's tests, its vectors against their generator, and the patched bench.
drop_clear_test: $(DROP_CLEAR)/design.json
	cd $(DROP_CLEAR_SOURCES) && python3 -m unittest discover -s model
	rm -rf $(DROP_CLEAR)/cases && cd $(DROP_CLEAR_SOURCES) && python3 model/gen_cases.py --out ../cases
	diff -r $(DROP_CLEAR)/cases $(DROP_CLEAR_SOURCES)/tests/cases --exclude README.rst
	signoff run $(DROP_CLEAR_CONFIG) --only design,bench -j $(CORES) -D build=$(BUILD) --out $(DROP_CLEAR)/signoff/function

# GATE TABLE
# Written from revision B's netlist and the patched synthesis by query, and committed. The
# check rewrites it in the build and compares.
DROP_CLEAR_TABLE = eco/drop_clear_patch.tsv
DROP_CLEAR_LIBRARIES = $(shell tclsh <<< 'source flow/settings.tcl; source $(GRADE_1G_SETTINGS); puts [concat $$cell_libraries $$macro_libraries]')
DROP_CLEAR_WRITE_TABLE = python3 scripts/drop_clear_table.py --layout $(GRADE_1G_SPARES)/10_eco.v \
    --patched $(DROP_CLEAR)/synth.v --libs $(DROP_CLEAR_LIBRARIES)

.PHONY: drop_clear_table drop_clear_table_check drop_clear_patch drop_clear_route drop_clear_final drop_clear_gds \
    drop_clear_report drop_clear_signoff drop_clear_views drop_clear_picture drop_clear_masks drop_clear_spares_check \
    drop_clear_spares_check_broken

drop_clear_table: $(DROP_CLEAR)/synth.v grade_1g_spares_eco
	$(DROP_CLEAR_WRITE_TABLE) --out $(DROP_CLEAR_TABLE)

drop_clear_table_check: $(DROP_CLEAR)/synth.v grade_1g_spares_eco
	@mkdir -p $(DROP_CLEAR)/reports
	$(DROP_CLEAR_WRITE_TABLE) --out $(DROP_CLEAR)/reports/drop_clear_patch.tsv
	diff $(DROP_CLEAR)/reports/drop_clear_patch.tsv $(DROP_CLEAR_TABLE)

# STAGES
# The patch on revision B's routed database, the changed nets routed in a scratch session with
# every other net held, their wiring spliced into the patched DEF, and the final database read
# from it with its checks and extracted timing.
DROP_CLEAR_ENV = FLOW_SETTINGS=$(GRADE_1G_SPARES_SETTINGS) GRADE=1g SPARE_PATTERN='spare_*' REPORTS=$(DROP_CLEAR)/reports
DROP_CLEAR_COMMON = flow/load.tcl flow/settings.tcl $(GRADE_1G_SETTINGS) $(GRADE_1G_SPARES_SETTINGS) $(SDC) $(SHIFT_SDC) constraints/grade.tcl

# $(call drop_clear_stage,script,more variables)
define drop_clear_stage
	@mkdir -p $(DROP_CLEAR)/logs $(DROP_CLEAR)/reports
	$(DROP_CLEAR_ENV) $(2) $(LAYOUT) flow/$(1).tcl > $(DROP_CLEAR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(DROP_CLEAR)/logs/$(1).log; exit 1; }
endef

$(DROP_CLEAR)/stamps/patch.sha: INPUTS = flow/drop_clear_patch.tcl $(DROP_CLEAR_TABLE) $(DROP_CLEAR_COMMON)
$(DROP_CLEAR)/11_patch.odb: $(DROP_CLEAR)/stamps/patch.sha $(GRADE_1G_SPARES)/10_eco.odb
	$(call drop_clear_stage,drop_clear_patch,STAGE_IN=$(GRADE_1G_SPARES)/10_eco.odb STAGE_OUT=$@ PATCH_TABLE=$(DROP_CLEAR_TABLE))

$(DROP_CLEAR)/stamps/route.sha: INPUTS = flow/drop_clear_route.tcl scripts/splice_nets.py $(DROP_CLEAR_COMMON)
$(DROP_CLEAR)/12_route.def: $(DROP_CLEAR)/stamps/route.sha $(DROP_CLEAR)/11_patch.odb
	$(call drop_clear_stage,drop_clear_route,PATCHED_DEF=$(DROP_CLEAR)/11_patch.def \
	    CHANGED_NETS=$(DROP_CLEAR)/reports/changed_nets.txt ROUTED_DEF=$(DROP_CLEAR)/12_held.def)
	python3 scripts/splice_nets.py --patched $(DROP_CLEAR)/11_patch.def --routed $(DROP_CLEAR)/12_held.def \
	    --nets $(DROP_CLEAR)/reports/changed_nets.txt --out $@ | tee $(DROP_CLEAR)/logs/splice.log

$(DROP_CLEAR)/stamps/final.sha: INPUTS = flow/drop_clear_final.tcl $(DROP_CLEAR_COMMON)
$(DROP_CLEAR)/13_final.odb: $(DROP_CLEAR)/stamps/final.sha $(DROP_CLEAR)/12_route.def
	$(call drop_clear_stage,drop_clear_final,ROUTED_DEF=$(DROP_CLEAR)/12_route.def STAGE_OUT=$@ \
	    PATCH_USED=$(DROP_CLEAR)/reports/patch_used.tsv CHANGED_NETS=$(DROP_CLEAR)/reports/changed_nets.txt)

drop_clear_patch: $(DROP_CLEAR)/11_patch.odb
drop_clear_route: $(DROP_CLEAR)/12_route.def
drop_clear_final: $(DROP_CLEAR)/13_final.odb

# GDS
$(DROP_CLEAR)/pershore_fpc.gds: $(DROP_CLEAR)/13_final.odb flow/gds.py
	FLOW_SETTINGS=$(GRADE_1G_SPARES_SETTINGS) $(PYTHON_EXE) flow/gds.py $(DROP_CLEAR)/13_final.def $@ \
	    > $(DROP_CLEAR)/logs/gds.log 2>&1 || { tail -20 $(DROP_CLEAR)/logs/gds.log; exit 1; }

drop_clear_gds: $(DROP_CLEAR)/pershore_fpc.gds

# Revision B's routed layout, built by its own make when it is missing.
$(GRADE_1G_SPARES)/10_eco.odb $(GRADE_1G_SPARES)/10_eco.v:
	$(MAKE) --no-print-directory grade_1g_spares_eco

# PICTURE
# The final die with the used spares framed and named and the changed nets drawn as markers, and
# a detail of the area that the changed nets span. Markers and labels need the GUI, started
# offscreen.
$(DROP_CLEAR)/drop_clear_layout.png: $(DROP_CLEAR)/13_final.odb flow/drop_clear_picture.tcl
	FLOW_SETTINGS=$(GRADE_1G_SPARES_SETTINGS) PICTURE_DEF=$(DROP_CLEAR)/13_final.def PICTURE=$@ \
	    DETAIL_PICTURE=$(DROP_CLEAR)/drop_clear_detail.png PATCH_USED=$(DROP_CLEAR)/reports/patch_used.tsv \
	    CHANGED_NETS=$(DROP_CLEAR)/reports/changed_nets.txt CHANGED_SHAPES=$(DROP_CLEAR)/reports/changed_net_shapes.txt \
	    QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -gui -threads $(THREADS) flow/drop_clear_picture.tcl > $(DROP_CLEAR)/logs/picture.log 2>&1 \
	    || { tail -20 $(DROP_CLEAR)/logs/picture.log; exit 1; }

drop_clear_picture: $(DROP_CLEAR)/drop_clear_layout.png

# HAND-OFF REPORT, MASKS AND SPARES
drop_clear_report: $(DROP_CLEAR)/13_final.odb
	$(MAKE) --no-print-directory report BUILD=$(DROP_CLEAR) ROUTED_DB=$(DROP_CLEAR)/13_final.odb \
	    FLOW_SETTINGS=$(GRADE_1G_SPARES_SETTINGS) GRADE=1g

# The signal layers and cuts on which the changed nets' wiring differs from revision B's.
DROP_CLEAR_TECH_LEF = $(shell tclsh <<< 'source flow/settings.tcl; puts $$tech_lef')
$(DROP_CLEAR)/reports/changed_masks.tsv: $(DROP_CLEAR)/13_final.odb scripts/changed_masks.py
	python3 scripts/changed_masks.py --start $(GRADE_1G_SPARES)/10_eco.def --final $(DROP_CLEAR)/13_final.def \
	    --nets $(DROP_CLEAR)/reports/changed_nets.txt --lef $(DROP_CLEAR_TECH_LEF) --out $@

drop_clear_masks: $(DROP_CLEAR)/reports/changed_masks.tsv

# The spare check of the final layout against revision B's spare stage, with the used spares
# from the patch table, and a bad copy on which it must fail.
DROP_CLEAR_SPARES = BUILD=$(GRADE_1G_SPARES) FLOW_SETTINGS=$(GRADE_1G_SPARES_SETTINGS) \
    SPARES_ROUTED_DEF=$(DROP_CLEAR)/13_final.def SPARES_PATCH=$(DROP_CLEAR)/reports/patch_used.tsv \
    SPARES_TABLE=$(DROP_CLEAR)/reports/spare_cells.tsv SPARES_BROKEN=$(DROP_CLEAR)/checks/spares_broken

drop_clear_spares_check: $(DROP_CLEAR)/13_final.odb
	$(MAKE) --no-print-directory spares_check $(DROP_CLEAR_SPARES)

drop_clear_spares_check_broken: $(DROP_CLEAR)/13_final.odb
	$(MAKE) --no-print-directory spares_check_patch_broken $(DROP_CLEAR_SPARES)

# SIGN-OFF
# Revision B is brought up to date first, then release 1.2's configuration runs, and the
# project's checks run on the 1.2 layout whatever the verdict. The floorplan check reads
# revision B's placement, which the change keeps.
drop_clear_signoff: grade_1g_spares_gds drop_clear_synth drop_clear_table_check drop_clear_gds drop_clear_picture drop_clear_masks drop_clear_paths drop_clear_report
	signoff run $(DROP_CLEAR_CONFIG) -j $(CORES) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(DROP_CLEAR)/signoff/pershore_fpc; \
	    verdict=$$?; \
	    GRADE=1g FLOW_SETTINGS=$(GRADE_1G_SPARES_SETTINGS) START_DEF=$(GRADE_1G)/4_scan_swap.def SPARE_PATTERN='spare_*' \
	    SPARES_PATCH=$(DROP_CLEAR)/reports/patch_used.tsv \
	    scripts/project_checks.sh $(GRADE_1G_SPARES) $(DROP_CLEAR)/13_final $(DROP_CLEAR_SOURCES)/design.json \
	    || verdict=1; exit $$verdict

# HAND-OFF VIEWS
# With the views go the patch table of used spares, the spare table and the list of changed masks.
# The abstract must be revision B's, pin for pin. The database read from the DEF lists the supply
# pins first, so the pins are compared in any order.
drop_clear_views: drop_clear_gds drop_clear_masks drop_clear_spares_check
	$(MAKE) --no-print-directory views BUILD=$(DROP_CLEAR) ROUTED_DB=$(DROP_CLEAR)/13_final.odb \
	    FLOW_SETTINGS=$(GRADE_1G_SPARES_SETTINGS) GRADE=1g SIGNOFF_REPORT=$(DROP_CLEAR)/signoff/pershore_fpc/report.json
	cp $(DROP_CLEAR)/reports/patch_used.tsv $(DROP_CLEAR)/views/pershore_fpc_patch.tsv
	cp $(DROP_CLEAR)/reports/spare_cells.tsv $(DROP_CLEAR)/views/pershore_fpc_spares.tsv
	cp $(DROP_CLEAR)/reports/changed_masks.tsv $(DROP_CLEAR)/views/pershore_fpc_masks.tsv
	$(GRADE_1G_SPARES_MAKE) $(GRADE_1G_SPARES)/views/pershore_fpc.lef
	python3 scripts/compare_lef.py $(DROP_CLEAR)/views/pershore_fpc.lef $(GRADE_1G_SPARES)/views/pershore_fpc.lef

# DRC OF THE CHANGED WINDOWS AND OF THE WHOLE DIE
# The sign-off's DRC checks a draw of 59 of the die's 294 windows, so further draws with other
# seeds, each in its own folder, are run until every window that the changed nets' wires touch
# has been checked. DROP_CLEAR_SEEDS lists the seeds that run 23's layout was drawn with, and
# DROP_CLEAR_DIE_SEEDS those added until every window of the die had been checked (run 26).
DROP_CLEAR_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39
DROP_CLEAR_DIE_SEEDS ?= 40 406864 1883275 2417622 5133245 9301688 16051915
DROP_CLEAR_DRAWS = seed0=$(DROP_CLEAR)/signoff/pershore_fpc/drc \
    $(foreach seed,$(DROP_CLEAR_SEEDS),seed$(seed)=$(DROP_CLEAR)/signoff/drc_seed$(seed)/drc)
DROP_CLEAR_DIE_DRAWS = $(DROP_CLEAR_DRAWS) \
    $(foreach seed,$(DROP_CLEAR_DIE_SEEDS),seed$(seed)=$(DROP_CLEAR)/signoff/drc_seed$(seed)/drc)

.PHONY: drop_clear_drc_draws drop_clear_drc_windows drop_clear_drc_die

drop_clear_drc_draws: drop_clear_gds
	for seed in $(DROP_CLEAR_SEEDS) $(DROP_CLEAR_DIE_SEEDS); do \
	    signoff run $(DROP_CLEAR_CONFIG) --only drc --seed $$seed -j $(CORES) -D build=$(BUILD) \
	        --out $(DROP_CLEAR)/signoff/drc_seed$$seed || exit 1; \
	done

drop_clear_drc_windows:
	$(DRC_WINDOWS) --def $(DROP_CLEAR)/13_final.def --nets $(DROP_CLEAR)/reports/changed_nets.txt \
	    --table $(DROP_CLEAR)/reports/drc_windows.tsv $(DROP_CLEAR_DRAWS)

drop_clear_drc_die:
	$(DRC_WINDOWS) --whole-die --def $(DROP_CLEAR)/13_final.def --run-name pershore_fpc_1g-drop-clear --jobs $(CORES) \
	    --table $(DROP_CLEAR)/reports/drc_die.tsv --compare runs/26_drop_clear_drc_windows.tsv $(DROP_CLEAR_DIE_DRAWS)

# NEW PATHS IN BOTH MODES
.PHONY: drop_clear_paths
drop_clear_paths: $(DROP_CLEAR)/13_final.odb
	for mode in func shift; do \
	    $(DROP_CLEAR_ENV) STAGE_IN=$(DROP_CLEAR)/13_final.odb PATCH_USED=$(DROP_CLEAR)/reports/patch_used.tsv \
	        MODE=$$mode SDC=constraints/$$mode.sdc $(LAYOUT) flow/drop_clear_paths.tcl \
	        > $(DROP_CLEAR)/logs/paths_$$mode.log 2>&1 || { tail -20 $(DROP_CLEAR)/logs/paths_$$mode.log; exit 1; }; \
	    grep '^paths:' $(DROP_CLEAR)/logs/paths_$$mode.log; \
	done
