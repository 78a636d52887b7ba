# RELEASE 1.2.1, THE 1 GHZ PART
# Release 1.2's sources with the mends of release 1.2.1 on top and their bench runs, synthesized at
# 1.0 ns and laid out anew as revision B was, with the spare groups through the core, in release
# 1.0's outline and pins. Every stage runs in one build folder.
R121 = $(BUILD)/r121
R121_SOURCES = $(R121)/src
R121_PATCHES = $(DROP_CLEAR_PATCHES) eco/r121_rtl.patch eco/r121_bench.patch eco/r121_input_rtl.patch eco/r121_start_rtl.patch eco/r121_start_bench.patch
R121_SETTINGS = flow/r121_settings.tcl
R121_CONFIG := signoff/pershore_fpc_r121.toml
R121_REPORT = $(R121)/signoff/pershore_fpc_1g-r121/report.json
R121_RTL = $(sort $(wildcard $(R121_SOURCES)/rtl/*.sv))
R121_MAKE = $(MAKE) --no-print-directory BUILD=$(R121) GRADE=1g FLOW_SETTINGS=$(R121_SETTINGS) \
    RTL_FILES="$(R121_RTL)" PIN_TABLE=$(R121)/pin_table.tcl \
    SPARES_IN=$(R121)/5_global_place.odb STITCH_IN=$(R121)/5_spares.odb SPARE_PATTERN='spare_*'

.PHONY: r121_sources r121_synth r121_place r121_placed_check r121_check r121_timing r121_route r121_eco r121_gds \
    r121_picture r121_report r121_signoff r121_early r121_test r121_views r121_spares_check

$(R121)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES AND PIN TABLE
# The patched copy's own design file points into the copy, and runs it at 1.0 ns.
$(R121)/stamps/sources.sha: INPUTS = $(R121_PATCHES) scripts/outliers_design.py scripts/grade_design.py \
    $(shell find $(FROZEN_SOURCES) -type f | sort)
$(R121)/design.json: $(R121)/stamps/sources.sha
	rm -rf $(R121_SOURCES)
	mkdir -p $(R121_SOURCES)
	cp -r $(FROZEN_SOURCES) $(R121_SOURCES)/
	for patch in $(R121_PATCHES); do patch -d $(R121_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/outliers_design.py $(R121_SOURCES) > $(R121)/patched_design.json
	python3 scripts/grade_design.py $(R121)/patched_design.json --clock clk=1.0 > $@

$(R121)/pin_table.tcl: $(BUILD)/10_eco.odb scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $(BUILD)/10_eco.def --out $@

r121_sources: $(R121)/design.json $(R121)/pin_table.tcl

# STAGES
r121_synth: r121_sources
	$(R121_MAKE) synth

r121_place: r121_sources
	$(R121_MAKE) detail_place

r121_placed_check: r121_sources
	$(R121_MAKE) placed_check

r121_check: r121_sources
	$(R121_MAKE) check

r121_timing: r121_sources
	$(R121_MAKE) timing

r121_route: r121_sources
	$(R121_MAKE) route

r121_eco: r121_sources
	$(R121_MAKE) eco

r121_gds: r121_sources
	$(R121_MAKE) gds spares_picture

r121_picture: r121_sources
	$(R121_MAKE) picture

r121_report: r121_sources
	$(R121_MAKE) report

# The routed layout against the spare stage's: groups, mix, reach, ties, open outputs, clocks,
# chains and places.
r121_spares_check: r121_eco
	$(R121_MAKE) spares_check

# SIGN-OFF
r121_signoff: r121_gds r121_report
	signoff run $(R121_CONFIG) -j $(CORES) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(dir $(R121_REPORT)); verdict=$$?; \
	    GRADE=1g FLOW_SETTINGS=$(R121_SETTINGS) SPARE_PATTERN='spare_*' \
	    scripts/project_checks.sh $(R121) $(R121)/10_eco $(R121_SOURCES)/design.json \
	    || verdict=1; python3 scripts/feed_points.py $(R121)/10_eco.def --check $(R121_CONFIG) || verdict=1; exit $$verdict

r121_early: r121_placed_check
	signoff run $(R121_CONFIG) --early $(R121)/6_scan_stitch.def -j $(CORES) -D build=$(BUILD) --out $(R121)/signoff/early

# CONTINUOUS INTEGRATION
# Release 1.2's model and the bench with the runs of the mends, on the release 1.2.1 RTL.
r121_test: $(R121)/design.json
	cd $(R121_SOURCES) && python3 -m unittest discover -s model
	signoff run $(R121_CONFIG) --only design,bench -j $(CORES) -D build=$(BUILD) --out $(R121)/signoff/function

# HAND-OFF VIEWS
# With the views goes the table of spare cells that the spare check writes from the routed layout.
r121_views: r121_gds
	$(R121_MAKE) views spares_check SIGNOFF_REPORT=$(R121_REPORT)
	cp $(R121)/reports/spare_cells.tsv $(R121)/views/pershore_fpc_spares.tsv

# WHOLE-DIE DRC
# Each sign-off DRC draw checks 59 of the die's 294 windows, and favours windows that hold more
# signal wires. The seeds were chosen so that these draws and the whole sign-off's own draw
# (seed 0) together take in every window (run 43). Each draw runs in its own folder; the table
# counts the windows that they checked, compares them with run 43's table, and fails while any
# window is left, a draw read another DEF, or a checked window holds a marker of a judged rule.
R121_DRC_SEEDS ?= 188647 2832826 662437 304850 2047800 549293 732257 234607 16894 722206 852812 798
R121_DRC_DRAWS = signoff=$(dir $(R121_REPORT))drc $(foreach seed,$(R121_DRC_SEEDS),seed$(seed)=$(R121)/signoff/drc_seed$(seed)/drc)

.PHONY: r121_drc_draws r121_drc_die

r121_drc_draws: r121_gds
	for seed in $(R121_DRC_SEEDS); do \
	    signoff run $(R121_CONFIG) --only drc --seed $$seed -j $(CORES) -D build=$(BUILD) \
	        --out $(R121)/signoff/drc_seed$$seed || exit 1; \
	done

r121_drc_die:
	$(DRC_WINDOWS) --whole-die --def $(R121)/10_eco.def --run-name pershore_fpc_1g-r121 --jobs $(CORES) \
	    --table $(R121)/reports/drc_die.tsv \
	    --compare runs/43_r121_drc_windows.tsv $(R121_DRC_DRAWS)
