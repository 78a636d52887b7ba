# RELEASE 1.1: OUTLIER COUNT ECO
# The frozen 1.0 sources are copied and patched under the build folder, the patched RTL is
# synthesized with the flow's own script, and the change is made as stages on a copy of the 1.0
# routed database. A stage reruns when the content of its inputs changes.
OUTLIERS = $(BUILD)/outliers
OUTLIERS_SOURCES = $(OUTLIERS)/src
OUTLIERS_PATCHES = eco/outliers_bench.patch eco/outliers_rtl.patch
FROZEN_SOURCES = rtl tb model tests sim design.json
OUTLIERS_COMMON = flow/load.tcl flow/settings.tcl flow/outliers_settings.tcl $(SDC) $(SHIFT_SDC) constraints/grade.tcl
OUTLIERS_STAGE_ENV = FLOW_SETTINGS=$(FLOW_SETTINGS) OUTLIERS_SETTINGS=flow/outliers_settings.tcl

.PHONY: outliers_sources outliers_synth outliers_logic outliers_place outliers_scan outliers_route outliers_repair outliers_gds outliers_report outliers_signoff outliers_views outliers_test

$(OUTLIERS)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES
$(OUTLIERS)/stamps/sources.sha: INPUTS = $(OUTLIERS_PATCHES) scripts/outliers_design.py $(shell find $(FROZEN_SOURCES) -type f | sort)
$(OUTLIERS)/design.json: $(OUTLIERS)/stamps/sources.sha
	rm -rf $(OUTLIERS_SOURCES)
	mkdir -p $(OUTLIERS_SOURCES)
	cp -r $(FROZEN_SOURCES) $(OUTLIERS_SOURCES)/
	for patch in $(OUTLIERS_PATCHES); do patch -d $(OUTLIERS_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/outliers_design.py $(OUTLIERS_SOURCES) > $@

outliers_sources: $(OUTLIERS)/design.json

# SYNTHESIS
OUTLIERS_RTL = $(sort $(wildcard $(OUTLIERS_SOURCES)/rtl/*.sv))
$(OUTLIERS)/stamps/synth.sha: INPUTS = $(SYNTHESIS_SCRIPT) flow/settings.tcl $(SDC) constraints/grade.tcl $(OUTLIERS)/design.json $(OUTLIERS_RTL)
$(OUTLIERS)/synth.v: $(OUTLIERS)/design.json $(OUTLIERS)/stamps/synth.sha
	@mkdir -p $(OUTLIERS)/logs $(OUTLIERS)/reports
	RTL_FILES="$(sort $(wildcard $(OUTLIERS_SOURCES)/rtl/*.sv))" NETLIST=$@ STAGES=$(OUTLIERS)/synth_stages \
	    REPORTS=$(OUTLIERS)/reports $(SYNTHESIZE) > $(OUTLIERS)/logs/synth.log 2>&1 \
	    || { tail -20 $(OUTLIERS)/logs/synth.log; exit 1; }

outliers_synth: $(OUTLIERS)/synth.v

# PATCH
OUTLIERS_LEFS = $(shell tclsh <<< 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]')
$(OUTLIERS)/patch.tcl: $(OUTLIERS)/synth.v $(BUILD)/10_eco.odb scripts/outliers_patch.py eco/outliers_terms.txt
	python3 scripts/outliers_patch.py --patched $(OUTLIERS)/synth.v --layout $(BUILD)/10_eco.v \
	    --lefs $(OUTLIERS_LEFS) --targets eco/outliers_terms.txt --out $@ | tee $(OUTLIERS)/logs/patch.log

# STAGES
# $(call outliers_stage,script,input checkpoint,output checkpoint)
define outliers_stage
	@mkdir -p $(OUTLIERS)/logs $(OUTLIERS)/reports
	$(OUTLIERS_STAGE_ENV) PATCH=$(OUTLIERS)/patch.tcl STAGE_IN=$(2) STAGE_OUT=$(3) REPORTS=$(OUTLIERS)/reports \
	    $(LAYOUT) flow/$(1).tcl > $(OUTLIERS)/logs/$(1).log 2>&1 || { tail -20 $(OUTLIERS)/logs/$(1).log; exit 1; }
endef

$(OUTLIERS)/stamps/%.sha: INPUTS = flow/$*.tcl $(OUTLIERS_COMMON)

$(OUTLIERS)/11_logic.odb: $(OUTLIERS)/stamps/outliers_logic.sha $(OUTLIERS)/patch.tcl $(BUILD)/10_eco.odb
	$(call outliers_stage,outliers_logic,$(BUILD)/10_eco.odb,$@)

$(OUTLIERS)/12_place.odb: $(OUTLIERS)/stamps/outliers_place.sha $(OUTLIERS)/11_logic.odb
	$(call outliers_stage,outliers_place,$(OUTLIERS)/11_logic.odb,$@)

$(OUTLIERS)/13_scan.odb: $(OUTLIERS)/stamps/outliers_scan.sha $(OUTLIERS)/12_place.odb
	$(call outliers_stage,outliers_scan,$(OUTLIERS)/12_place.odb,$@)

$(OUTLIERS)/14_route.odb: $(OUTLIERS)/stamps/outliers_route.sha $(OUTLIERS)/13_scan.odb
	$(call outliers_stage,outliers_route,$(OUTLIERS)/13_scan.odb,$@)

outliers_logic: $(OUTLIERS)/11_logic.odb
outliers_place: $(OUTLIERS)/12_place.odb
outliers_scan: $(OUTLIERS)/13_scan.odb
outliers_route: $(OUTLIERS)/14_route.odb

$(OUTLIERS)/stamps/outliers_repair.sha: INPUTS = flow/outliers_repair.tcl flow/outliers_nets.tcl $(OUTLIERS_COMMON)
$(OUTLIERS)/stamps/outliers_route.sha: INPUTS = flow/outliers_route.tcl flow/outliers_nets.tcl $(OUTLIERS_COMMON)
$(OUTLIERS)/15_repair.odb: $(OUTLIERS)/stamps/outliers_repair.sha $(OUTLIERS)/14_route.odb
	$(call outliers_stage,outliers_repair,$(OUTLIERS)/14_route.odb,$@)

outliers_repair: $(OUTLIERS)/15_repair.odb

# GDS
$(OUTLIERS)/pershore_fpc.gds: $(OUTLIERS)/15_repair.odb flow/gds.py
	FLOW_SETTINGS=$(FLOW_SETTINGS) $(PYTHON_EXE) flow/gds.py $(OUTLIERS)/15_repair.def $@ > $(OUTLIERS)/logs/gds.log 2>&1 \
	    || { tail -20 $(OUTLIERS)/logs/gds.log; exit 1; }

outliers_gds: $(OUTLIERS)/pershore_fpc.gds

# PICTURE
$(OUTLIERS)/layout.png: $(OUTLIERS)/15_repair.odb flow/picture.tcl
	PICTURE_DEF=$(OUTLIERS)/15_repair.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(OUTLIERS)/logs/layout_picture.log 2>&1

# SIGN-OFF
# The ECO's own configuration, then the project's checks on the ECO layout, whatever the verdict.
OUTLIERS_CONFIG := signoff/pershore_fpc_outliers.toml
OUTLIERS_ROUTED = $(OUTLIERS)/15_repair
OUTLIERS_REPORT = $(OUTLIERS)/signoff/pershore_fpc/report.json

outliers_report: $(OUTLIERS)/15_repair.odb
	$(MAKE) --no-print-directory report BUILD=$(OUTLIERS) ROUTED_DB=$(OUTLIERS_ROUTED).odb

outliers_signoff: $(OUTLIERS)/pershore_fpc.gds $(OUTLIERS)/layout.png $(OUTLIERS)/outliers_cells.png outliers_report
	signoff run $(OUTLIERS_CONFIG) -j $(CORES) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(dir $(OUTLIERS_REPORT)); verdict=$$?; \
	    scripts/project_checks.sh $(BUILD) $(OUTLIERS_ROUTED) $(OUTLIERS_SOURCES)/design.json || verdict=1; exit $$verdict

# HAND-OFF VIEWS
outliers_views: $(OUTLIERS)/pershore_fpc.gds
	$(MAKE) --no-print-directory views BUILD=$(OUTLIERS) ROUTED_DB=$(OUTLIERS_ROUTED).odb SIGNOFF_REPORT=$(OUTLIERS_REPORT)

# CONTINUOUS INTEGRATION
# The patched model's tests, its vectors against their generator, and the patched bench.
outliers_test: $(OUTLIERS)/design.json
	cd $(OUTLIERS_SOURCES) && python3 -m unittest discover -s model
	rm -rf $(OUTLIERS)/cases && cd $(OUTLIERS_SOURCES) && python3 model/gen_cases.py --out ../cases
	diff -r $(OUTLIERS)/cases $(OUTLIERS_SOURCES)/tests/cases --exclude README.rst
	signoff run $(OUTLIERS_CONFIG) --only design,bench -j $(CORES) -D build=$(BUILD) --out $(OUTLIERS)/signoff/function

# ECO CELL PICTURE
$(OUTLIERS)/outliers_cells.png: $(OUTLIERS)/15_repair.odb scripts/outliers_picture.py
	$(PYTHON_EXE) scripts/outliers_picture.py $(OUTLIERS)/15_repair.def $@ --lefs $(OUTLIERS_LEFS) \
	    > $(OUTLIERS)/logs/outliers_picture.log 2>&1 || { tail -20 $(OUTLIERS)/logs/outliers_picture.log; exit 1; }

# WHOLE-DIE DRC
# Each sign-off DRC draw checks 59 of the die's 294 windows and favours those that hold more
# signal wires, so windows over the SRAMs come up in about one draw of a hundred. The seeds
# below were chosen until every window of the routed layout had been checked (run 25).
OUTLIERS_DRC_SEEDS ?= 1 2 5 6 10 13 15 27 28 30 34 36 37 41 46 116023 406864 1883275 2417622 5133245 9301688 16051915
OUTLIERS_DRC_DRAWS = $(foreach seed,$(OUTLIERS_DRC_SEEDS),seed$(seed)=$(OUTLIERS)/signoff/drc_seed$(seed)/drc)

.PHONY: outliers_drc_draws outliers_drc_die

outliers_drc_draws: $(OUTLIERS)/pershore_fpc.gds
	for seed in $(OUTLIERS_DRC_SEEDS); do \
	    signoff run $(OUTLIERS_CONFIG) --only drc --seed $$seed -j $(CORES) -D build=$(BUILD) \
	        --out $(OUTLIERS)/signoff/drc_seed$$seed || exit 1; \
	done

outliers_drc_die:
	$(DRC_WINDOWS) --whole-die --def $(OUTLIERS_ROUTED).def --run-name pershore_fpc-outliers --jobs $(CORES) \
	    --table $(OUTLIERS)/reports/drc_die.tsv --compare runs/25_outliers_drc_windows.tsv $(OUTLIERS_DRC_DRAWS)
