# 1 GHZ GRADE, REVISION B
# The grade laid out again from its own global placement with spare cells through the core. The
# synthesized netlist, floorplan, pins, grid and scan swap are the grade's; the spare stage takes
# the grade's global placement, and every later stage is the flow's own, run by a make of this
# Makefile on revision B's build folder and settings.
GRADE_1G_SPARES = $(BUILD)/1g_spares
GRADE_1G_SPARES_SETTINGS = flow/grade_1g_spares_settings.tcl
GRADE_1G_SPARES_CONFIG := signoff/pershore_fpc_1g_spares.toml
GRADE_1G_SPARES_REPORT = $(GRADE_1G_SPARES)/signoff/pershore_fpc/report.json
GRADE_1G_SPARES_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_1G_SPARES) GRADE=1g \
    FLOW_SETTINGS=$(GRADE_1G_SPARES_SETTINGS) RTL_FILES="$(OUTLIERS_RTL)" \
    SPARES_IN=$(GRADE_1G)/5_global_place.odb STITCH_IN=$(GRADE_1G_SPARES)/5_spares.odb \
    START_DEF=$(GRADE_1G)/4_scan_swap.def SPARE_PATTERN='spare_*'

.PHONY: grade_1g_spares_sources grade_1g_spares_stage grade_1g_spares_placed_check grade_1g_spares_place \
    grade_1g_spares_timing grade_1g_spares_route grade_1g_spares_eco grade_1g_spares_gds grade_1g_spares_picture \
    grade_1g_spares_report grade_1g_spares_check grade_1g_spares_check_broken grade_1g_spares_signoff \
    grade_1g_spares_early grade_1g_spares_views

# DESIGN FILE AND THE GRADE'S GLOBAL PLACEMENT
# The design file is the grade's: the same RTL at 1.0 ns.
$(GRADE_1G_SPARES)/design.json: $(OUTLIERS)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< --clock clk=1.0 > $@

grade_1g_spares_sources: grade_1g_sources $(GRADE_1G_SPARES)/design.json
	$(GRADE_1G_MAKE) $(GRADE_1G)/5_global_place.odb

# STAGES
grade_1g_spares_stage: grade_1g_spares_sources
	$(GRADE_1G_SPARES_MAKE) spares

grade_1g_spares_placed_check: grade_1g_spares_sources
	$(GRADE_1G_SPARES_MAKE) placed_check

grade_1g_spares_place: grade_1g_spares_sources
	$(GRADE_1G_SPARES_MAKE) detail_place

grade_1g_spares_timing: grade_1g_spares_sources
	$(GRADE_1G_SPARES_MAKE) timing

grade_1g_spares_route: grade_1g_spares_sources
	$(GRADE_1G_SPARES_MAKE) route

grade_1g_spares_eco: grade_1g_spares_sources
	$(GRADE_1G_SPARES_MAKE) eco

grade_1g_spares_gds: grade_1g_spares_sources
	$(GRADE_1G_SPARES_MAKE) gds spares_picture

grade_1g_spares_picture: grade_1g_spares_sources
	$(GRADE_1G_SPARES_MAKE) picture

grade_1g_spares_report: grade_1g_spares_sources
	$(GRADE_1G_SPARES_MAKE) report

# SPARE CHECK
# The routed layout against the spare stage's: groups, mix, reach, ties, open outputs, clocks,
# chains and places.
grade_1g_spares_check: grade_1g_spares_eco
	$(GRADE_1G_SPARES_MAKE) spares_check

# Two broken copies of the routed layout, on which the check must fail. Run by hand.
grade_1g_spares_check_broken: grade_1g_spares_eco
	$(GRADE_1G_SPARES_MAKE) spares_check_broken

# SIGN-OFF
# Revision B's configuration, then the project's checks on its layout, the spare check among
# them, whatever the verdict.
grade_1g_spares_signoff: grade_1g_spares_gds grade_1g_spares_report
	signoff run $(GRADE_1G_SPARES_CONFIG) -j $(CORES) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(dir $(GRADE_1G_SPARES_REPORT)); verdict=$$?; \
	    GRADE=1g FLOW_SETTINGS=$(GRADE_1G_SPARES_SETTINGS) START_DEF=$(GRADE_1G)/4_scan_swap.def SPARE_PATTERN='spare_*' \
	    scripts/project_checks.sh $(GRADE_1G_SPARES) $(GRADE_1G_SPARES)/10_eco $(OUTLIERS_SOURCES)/design.json \
	    || verdict=1; exit $$verdict

# The early sign-off of revision B's stitched global placement, which CI runs.
grade_1g_spares_early: grade_1g_spares_placed_check
	signoff run $(GRADE_1G_SPARES_CONFIG) --early $(GRADE_1G_SPARES)/6_scan_stitch.def -j $(CORES) -D build=$(BUILD) \
	    --out $(GRADE_1G_SPARES)/signoff/early

# HAND-OFF VIEWS
# With the views goes the table of spare cells that the spare check writes from the routed layout.
grade_1g_spares_views: grade_1g_spares_gds
	$(GRADE_1G_SPARES_MAKE) views spares_check SIGNOFF_REPORT=$(GRADE_1G_SPARES_REPORT)
	cp $(GRADE_1G_SPARES)/reports/spare_cells.tsv $(GRADE_1G_SPARES)/views/pershore_fpc_spares.tsv
