# SECOND LOW-POWER LAYOUT OF RELEASE 1.1
# The first low-power layout's sources with two-level gating in the lanes and gates on the port
# data registers, synthesized and laid out as the first one in release 1.0's outline and pins.
LP2 = $(BUILD)/lp2
LP2_SOURCES = $(LP2)/src
LP2_PATCHES = $(LP_PATCHES) eco/lp2_rtl.patch
LP2_SETTINGS = flow/lp2_settings.tcl
LP2_CONFIG := signoff/pershore_fpc_lp2.toml
LP2_LIMITS = signoff/pershore_fpc_lp2.limits.toml
LP2_REPORT = $(LP2)/signoff/pershore_fpc_lp2/report.json
LP2_RTL = $(sort $(wildcard $(LP2_SOURCES)/rtl/*.sv))
LP2_MAKE = $(MAKE) --no-print-directory BUILD=$(LP2) FLOW_SETTINGS=$(LP2_SETTINGS) SYNTHESIS_SCRIPT=tools/lp_synth.tcl \
    ECO_IN=$(LP2)/9_recover.odb RTL_FILES="$(LP2_RTL)" PIN_TABLE=$(LP2)/pin_table.tcl

.PHONY: lp2_sources lp2_synth lp2_place lp2_placed_check lp2_check lp2_timing lp2_route lp2_eco lp2_gds \
    lp2_picture lp2_report lp2_signoff lp2_early lp2_test lp2_views

$(LP2)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES AND PIN TABLE
$(LP2)/stamps/sources.sha: INPUTS = $(LP2_PATCHES) scripts/outliers_design.py $(shell find $(FROZEN_SOURCES) -type f | sort)
$(LP2)/design.json: $(LP2)/stamps/sources.sha
	rm -rf $(LP2_SOURCES)
	mkdir -p $(LP2_SOURCES)
	cp -r $(FROZEN_SOURCES) $(LP2_SOURCES)/
	for patch in $(LP2_PATCHES); do patch -d $(LP2_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/outliers_design.py $(LP2_SOURCES) > $@

$(LP2)/pin_table.tcl: $(BUILD)/10_eco.odb scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $(BUILD)/10_eco.def --out $@

lp2_sources: $(LP2)/design.json $(LP2)/pin_table.tcl

# STAGES
lp2_synth: lp2_sources
	$(LP2_MAKE) synth

lp2_place: lp2_sources
	$(LP2_MAKE) detail_place

lp2_placed_check: lp2_sources
	$(LP2_MAKE) placed_check

lp2_check: lp2_sources
	$(LP2_MAKE) check

lp2_timing: lp2_sources
	$(LP2_MAKE) timing

lp2_route: lp2_sources
	$(LP2_MAKE) route

lp2_eco: lp2_sources
	$(LP2_MAKE) eco

lp2_gds: lp2_sources
	$(LP2_MAKE) gds layout_picture

lp2_picture: lp2_sources
	$(LP2_MAKE) picture

lp2_report: lp2_sources
	$(LP2_MAKE) report

# SIGN-OFF
lp2_signoff: lp2_gds lp2_report
	signoff run $(LP2_CONFIG) -j $(CORES) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(dir $(LP2_REPORT)); verdict=$$?; \
	    FLOW_SETTINGS=$(LP2_SETTINGS) scripts/project_checks.sh $(LP2) $(LP2)/10_eco $(LP2_SOURCES)/design.json \
	    || verdict=1; exit $$verdict

lp2_early: lp2_placed_check
	signoff run $(LP2_CONFIG) --early $(LP2)/6_scan_stitch.def -j $(CORES) -D build=$(BUILD) --out $(LP2)/signoff/early

# CONTINUOUS INTEGRATION
# Release 1.1's model and bench on the second low-power RTL.
lp2_test: $(LP2)/design.json
	signoff run $(LP2_CONFIG) --only design,bench -j $(CORES) -D build=$(BUILD) --out $(LP2)/signoff/function

# HAND-OFF VIEWS
lp2_views: lp2_gds
	$(LP2_MAKE) views SIGNOFF_REPORT=$(LP2_REPORT)
