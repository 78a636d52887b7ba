SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export FLOW_SETTINGS := flow/settings.tcl
export THREADS
export SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: all synth floorplan taps power scan_swap global_place spares scan_stitch detail_place timing check placed_check test picture layout_picture cts route recover eco gds signoff equivalence views clean FORCE
all: timing check

include tools/flow.mk

# CONTENT STAMPS
# A stage reruns when the content of its script, the shared flow files or the constraints
# changes, not when a file is only touched.
# The settings files count with every settings file that they source.
SETTINGS_FILES := $(sort flow/settings.tcl $(shell python3 scripts/sourced_settings.py $(FLOW_SETTINGS)))
COMMON := flow/load.tcl $(SETTINGS_FILES) $(SDC) $(SHIFT_SDC) constraints/grade.tcl
$(BUILD)/stamps/synth.sha: INPUTS = $(SYNTHESIS_SCRIPT) $(SETTINGS_FILES) $(SDC) constraints/grade.tcl $(RTL_FILES)
$(BUILD)/stamps/%.sha: INPUTS = flow/$*.tcl $(COMMON)
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
# $(call stage,script,input checkpoint,output checkpoint,more variables)
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(4) $(if $(2),STAGE_IN=$(2)) $(if $(3),STAGE_OUT=$(3)) REPORTS=$(BUILD)/reports \
	    $(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(BUILD)/synth.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	RTL_FILES="$(RTL_FILES)" NETLIST=$@ STAGES=$(BUILD)/synth_stages REPORTS=$(BUILD)/reports \
	    $(SYNTHESIZE) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }

$(BUILD)/stamps/floorplan.sha: INPUTS = flow/floorplan.tcl $(COMMON) $(PIN_TABLE)
$(BUILD)/1_floorplan.odb: $(BUILD)/stamps/floorplan.sha $(BUILD)/synth.v
	$(call stage,floorplan,,$@,NETLIST=$(BUILD)/synth.v)

$(BUILD)/2_taps.odb: $(BUILD)/stamps/taps.sha $(BUILD)/1_floorplan.odb
	$(call stage,taps,$(BUILD)/1_floorplan.odb,$@)

$(BUILD)/3_power.odb: $(BUILD)/stamps/power.sha $(BUILD)/2_taps.odb
	$(call stage,power,$(BUILD)/2_taps.odb,$@)

$(BUILD)/4_scan_swap.odb: $(BUILD)/stamps/scan_swap.sha $(BUILD)/3_power.odb
	$(call stage,scan_swap,$(BUILD)/3_power.odb,$@)

$(BUILD)/5_global_place.odb: $(BUILD)/stamps/global_place.sha $(BUILD)/4_scan_swap.odb
	$(call stage,global_place,$(BUILD)/4_scan_swap.odb,$@)

# A layout with spare cells puts them in after global placement, from SPARES_IN, and stitches
# the chains from STITCH_IN, the spare stage's database.
SPARES_IN ?= $(BUILD)/5_global_place.odb
STITCH_IN ?= $(BUILD)/5_global_place.odb
$(BUILD)/5_spares.odb: $(BUILD)/stamps/spares.sha $(SPARES_IN)
	$(call stage,spares,$(SPARES_IN),$@)

$(BUILD)/6_scan_stitch.odb: $(BUILD)/stamps/scan_stitch.sha $(STITCH_IN)
	$(call stage,scan_stitch,$(STITCH_IN),$@)

$(BUILD)/7_detail_place.odb: $(BUILD)/stamps/detail_place.sha $(BUILD)/6_scan_stitch.odb
	$(call stage,detail_place,$(BUILD)/6_scan_stitch.odb,$@)

$(BUILD)/stamps/cts.sha: INPUTS = flow/cts.tcl flow/clock_report.tcl $(COMMON)
$(BUILD)/8_cts.odb: $(BUILD)/stamps/cts.sha $(BUILD)/7_detail_place.odb
	$(call stage,cts,$(BUILD)/7_detail_place.odb,$@)

$(BUILD)/stamps/route.sha: INPUTS = flow/route.tcl flow/clock_report.tcl $(COMMON)
$(BUILD)/9_route.odb: $(BUILD)/stamps/route.sha $(BUILD)/8_cts.odb
	$(call stage,route,$(BUILD)/8_cts.odb,$@)

# A layout with leakage recovery swaps cells to RVT after routing, and ECO_IN then names that stage.
ECO_IN ?= $(BUILD)/9_route.odb
$(BUILD)/9_recover.odb: $(BUILD)/stamps/recover.sha $(BUILD)/9_route.odb
	$(call stage,recover,$(BUILD)/9_route.odb,$@)

$(BUILD)/10_eco.odb: $(BUILD)/stamps/eco.sha $(ECO_IN)
	$(call stage,eco,$(ECO_IN),$@)

$(BUILD)/pershore_fpc.gds: $(BUILD)/10_eco.odb flow/gds.py
	FLOW_SETTINGS=$(FLOW_SETTINGS) $(PYTHON_EXE) flow/gds.py $(BUILD)/10_eco.def $@ > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

$(BUILD)/reports/placed_func_summary.txt: $(BUILD)/stamps/timing.sha $(BUILD)/7_detail_place.odb
	$(call stage,timing,$(BUILD)/7_detail_place.odb,,MODE=func)

$(BUILD)/reports/placed_shift_summary.txt: $(BUILD)/stamps/timing.sha $(BUILD)/7_detail_place.odb
	$(call stage,timing,$(BUILD)/7_detail_place.odb,,MODE=shift SDC=$(SHIFT_SDC))

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
taps: $(BUILD)/2_taps.odb
power: $(BUILD)/3_power.odb
scan_swap: $(BUILD)/4_scan_swap.odb
global_place: $(BUILD)/6_scan_stitch.odb
spares: $(BUILD)/5_spares.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
detail_place: $(BUILD)/7_detail_place.odb
timing: $(BUILD)/reports/placed_func_summary.txt $(BUILD)/reports/placed_shift_summary.txt
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/9_route.odb
recover: $(BUILD)/9_recover.odb
eco: $(BUILD)/10_eco.odb
gds: $(BUILD)/pershore_fpc.gds

# CHECKS
# START_DEF is the layout at the start of placement, which a layout that begins from another
# build's global placement names.
# SPARE_PATTERN names spare cells, whose area is counted beside it.
START_DEF ?= $(BUILD)/4_scan_swap.def
SPARE_PATTERN ?=
CHECK_PLACED = python3 scripts/check_placed.py --settings $(FLOW_SETTINGS) --pending tb/pending \
    --start $(START_DEF) $(if $(SPARE_PATTERN),--spares '$(SPARE_PATTERN)')
check: $(BUILD)/7_detail_place.odb scripts/check_placed.py
	$(CHECK_PLACED) --placed $(BUILD)/7_detail_place.def

placed_check: global_place
	$(CHECK_PLACED) --placed $(BUILD)/6_scan_stitch.def --global-only

# CONTINUOUS INTEGRATION
# The model's own tests, the committed vectors against their generator, the bench with its
# coverage and mutants, the flow through stitched global placement with its checks, equivalence
# of that netlist with the RTL, the early sign-off of the placed layout, the release 1.1
# model and bench on the patched sources, the 1 GHz grade through stitched global placement
# with its floorplan and scan check and its early sign-off, the grade's revision B through its
# spare stage and scan stitching with the same check and its own early sign-off, and the release
# 1.2 model and bench on their patched sources with the bench's hand-made mutants of the clear,
# and release 1.1's bench on the low-power RTL, the low-power layout through stitched global
# placement with its checks and early sign-off, the gate check and the mutants of the gates, and
# for releases 1.1.1 and 1.2.1 the bench with the runs of the mends, each layout through stitched
# global placement with its early sign-off, and release 1.1.1's gate check.
SIGNOFF_CONFIG := signoff/pershore_fpc.toml
CORES ?= 8

test:
	python3 -m unittest discover -s model
	rm -rf $(BUILD)/cases && python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r $(BUILD)/cases tests/cases --exclude README.rst
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CORES) --out $(BUILD)/signoff/function
	$(MAKE) placed_check
	$(MAKE) equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_scan_stitch.def -j $(CORES) --out $(BUILD)/signoff/early
	$(MAKE) outliers_test
	$(MAKE) grade_1g_early
	$(MAKE) grade_1g_spares_early
	$(MAKE) drop_clear_test
	$(MAKE) drop_clear_mutants
	$(MAKE) lp_test
	$(MAKE) lp_early
	$(MAKE) lp_gate_check
	$(MAKE) lp_mutants
	$(MAKE) lp2_test
	$(MAKE) lp2_early
	$(MAKE) lp2_gate_structure
	$(MAKE) lp2_gate_check
	$(MAKE) lp2_mutants
	$(MAKE) r111_test
	$(MAKE) r111_early
	$(MAKE) r111_gate_check
	$(MAKE) r121_test
	$(MAKE) r121_early

# PICTURE
$(BUILD)/placed.png: $(BUILD)/7_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/7_detail_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
picture: $(BUILD)/placed.png

$(BUILD)/layout.png: $(BUILD)/10_eco.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/10_eco.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(BUILD)/logs/layout_picture.log 2>&1
layout_picture: $(BUILD)/layout.png

# SIGN-OFF
# The whole run needs up to 36 GB, so it runs alone.
# The project's own checks run after the sign-off command, whatever its verdict.
signoff: $(BUILD)/pershore_fpc.gds $(BUILD)/layout.png
	$(MAKE) report
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pershore_fpc; verdict=$$?; \
	    scripts/project_checks.sh $(BUILD) || verdict=1; exit $$verdict

clean:
	rm -rf $(BUILD)
include scripts/checks.mk
include scripts/spares.mk
include scripts/drc_windows.mk
include flow/report.mk
include flow/views.mk
include flow/views_cause.mk
include flow/outliers.mk
include flow/lp.mk
include flow/lp2.mk
include tools/lp_equivalence.mk
include tools/lp2_equivalence.mk
include flow/lp_mutants.mk
include flow/lp2_mutants.mk
include flow/power_run.mk
include flow/grade_1g.mk
include flow/grade_1g_spares.mk
include flow/drop_clear.mk
include flow/drop_clear_mutants.mk
include flow/r111.mk
include tools/r111_gate_check.mk
include tools/r111_equivalence.mk
include flow/r121.mk
include tools/survivor_equivalence.mk
include flow/spares_picture.mk
