# 1 GHZ GRADE
# Release 1.1's patched sources laid out again from synthesis at 1.0 ns, in the outline and with
# the pins of release 1.0's routed DEF. The grade's stages are the flow's own, run by a make of
# this Makefile on the grade's build folder, settings and constraints.
GRADE_1G = $(BUILD)/1g
GRADE_1G_SETTINGS = flow/grade_1g_settings.tcl
GRADE_1G_CONFIG := signoff/pershore_fpc_1g.toml
GRADE_1G_REPORT = $(GRADE_1G)/signoff/pershore_fpc/report.json
GRADE_1G_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_1G) GRADE=1g FLOW_SETTINGS=$(GRADE_1G_SETTINGS) \
    RTL_FILES="$(OUTLIERS_RTL)" PIN_TABLE=$(GRADE_1G)/pin_table.tcl

ifdef GRADE
export GRADE
endif
ifdef PIN_TABLE
export PIN_TABLE
endif

.PHONY: grade_1g_sources grade_1g_synth grade_1g_place grade_1g_placed_check grade_1g_timing grade_1g_route grade_1g_eco \
    grade_1g_gds grade_1g_report grade_1g_signoff grade_1g_early grade_1g_views grade_1g_picture

# DESIGN FILE AND PIN TABLE
$(GRADE_1G)/design.json: $(OUTLIERS)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< --clock clk=1.0 > $@

$(GRADE_1G)/pin_table.tcl: $(BUILD)/10_eco.odb scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $(BUILD)/10_eco.def --out $@

grade_1g_sources: $(GRADE_1G)/design.json $(GRADE_1G)/pin_table.tcl

# STAGES
grade_1g_synth: grade_1g_sources
	$(GRADE_1G_MAKE) synth

grade_1g_place: grade_1g_sources
	$(GRADE_1G_MAKE) detail_place

grade_1g_placed_check: grade_1g_sources
	$(GRADE_1G_MAKE) placed_check

grade_1g_timing: grade_1g_sources
	$(GRADE_1G_MAKE) timing

grade_1g_route: grade_1g_sources
	$(GRADE_1G_MAKE) route

grade_1g_eco: grade_1g_sources
	$(GRADE_1G_MAKE) eco

grade_1g_gds: grade_1g_sources
	$(GRADE_1G_MAKE) gds layout_picture

grade_1g_picture: grade_1g_sources
	$(GRADE_1G_MAKE) picture

grade_1g_report: grade_1g_sources
	$(GRADE_1G_MAKE) report

# SIGN-OFF
# The grade's configuration, then the project's checks on the grade's layout, whatever the verdict.
# The four-state run finds the RTL through release 1.1's design file in the patched sources,
# whose paths count from its own folder; the grade's copy differs only in the clock period.
grade_1g_signoff: grade_1g_gds grade_1g_report
	signoff run $(GRADE_1G_CONFIG) -j $(CORES) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(dir $(GRADE_1G_REPORT)); verdict=$$?; \
	    GRADE=1g FLOW_SETTINGS=$(GRADE_1G_SETTINGS) scripts/project_checks.sh $(GRADE_1G) $(GRADE_1G)/10_eco $(OUTLIERS_SOURCES)/design.json \
	    || verdict=1; exit $$verdict

# The early sign-off of the grade's stitched global placement, which CI runs.
grade_1g_early: grade_1g_placed_check
	signoff run $(GRADE_1G_CONFIG) --early $(GRADE_1G)/6_scan_stitch.def -j $(CORES) -D build=$(BUILD) --out $(GRADE_1G)/signoff/early

# HAND-OFF VIEWS
grade_1g_views: grade_1g_gds
	$(GRADE_1G_MAKE) views SIGNOFF_REPORT=$(GRADE_1G_REPORT)
