# RELEASE 1.1.1, THE 800 MHZ PART
# The second low-power layout's sources with the mends of release 1.1.1 on top (reset handshakes
# at the ports, the drop count of a waiting beat) and their bench runs, laid out anew with the
# second low-power layout's settings in release 1.0's outline and pins.
R111 = $(BUILD)/r111
R111_SOURCES = $(R111)/src
R111_PATCHES = $(LP2_PATCHES) eco/r111_rtl.patch eco/r111_input_rtl.patch eco/r111_bench.patch eco/r111_start_rtl.patch eco/r111_start_bench.patch
R111_SETTINGS = flow/r111_settings.tcl
R111_CONFIG := signoff/pershore_fpc_r111.toml
R111_LIMITS = signoff/pershore_fpc_lp2.limits.toml
R111_REPORT = $(R111)/signoff/pershore_fpc_lp2-r111/report.json
R111_RTL = $(sort $(wildcard $(R111_SOURCES)/rtl/*.sv))
R111_MAKE = $(MAKE) --no-print-directory BUILD=$(R111) FLOW_SETTINGS=$(R111_SETTINGS) SYNTHESIS_SCRIPT=tools/lp_synth.tcl \
    ECO_IN=$(R111)/9_recover.odb RTL_FILES="$(R111_RTL)" PIN_TABLE=$(R111)/pin_table.tcl

.PHONY: r111_sources r111_synth r111_place r111_placed_check r111_check r111_timing r111_route r111_eco r111_gds \
    r111_picture r111_report r111_signoff r111_early r111_test r111_views r111_idle_check r111_gate_structure

$(R111)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES AND PIN TABLE
$(R111)/stamps/sources.sha: INPUTS = $(R111_PATCHES) scripts/outliers_design.py $(shell find $(FROZEN_SOURCES) -type f | sort)
$(R111)/design.json: $(R111)/stamps/sources.sha
	rm -rf $(R111_SOURCES)
	mkdir -p $(R111_SOURCES)
	cp -r $(FROZEN_SOURCES) $(R111_SOURCES)/
	for patch in $(R111_PATCHES); do patch -d $(R111_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/outliers_design.py $(R111_SOURCES) > $@

$(R111)/pin_table.tcl: $(BUILD)/10_eco.odb scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $(BUILD)/10_eco.def --out $@

r111_sources: $(R111)/design.json $(R111)/pin_table.tcl

# STAGES
r111_synth: r111_sources
	$(R111_MAKE) synth

r111_place: r111_sources
	$(R111_MAKE) detail_place

r111_placed_check: r111_sources
	$(R111_MAKE) placed_check

r111_check: r111_sources
	$(R111_MAKE) check

r111_timing: r111_sources
	$(R111_MAKE) timing

r111_route: r111_sources
	$(R111_MAKE) route

r111_eco: r111_sources
	$(R111_MAKE) eco

r111_gds: r111_sources
	$(R111_MAKE) gds layout_picture

r111_picture: r111_sources
	$(R111_MAKE) picture

r111_report: r111_sources
	$(R111_MAKE) report

# SIGN-OFF
r111_signoff: r111_gds r111_report
	signoff run $(R111_CONFIG) -j $(CORES) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(dir $(R111_REPORT)); verdict=$$?; \
	    FLOW_SETTINGS=$(R111_SETTINGS) scripts/project_checks.sh $(R111) $(R111)/10_eco $(R111_SOURCES)/design.json \
	    || verdict=1; python3 scripts/feed_points.py $(R111)/10_eco.def --check $(R111_CONFIG) \
	    || verdict=1; $(MAKE) --no-print-directory r111_idle_check || verdict=1; exit $$verdict

r111_early: r111_placed_check
	signoff run $(R111_CONFIG) --early $(R111)/6_scan_stitch.def -j $(CORES) -D build=$(BUILD) --out $(R111)/signoff/early

# CONTINUOUS INTEGRATION
# Release 1.1's model and the bench with the runs of the mends, on the release 1.1.1 RTL.
r111_test: $(R111)/design.json
	signoff run $(R111_CONFIG) --only design,bench -j $(CORES) -D build=$(BUILD) --out $(R111)/signoff/function

# The clock structure of the synthesized netlist, as for the second low-power layout.
r111_gate_structure: r111_synth
	python3 scripts/gate_structure.py $(R111)/synth.v

# HAND-OFF VIEWS
r111_views: r111_gds
	$(R111_MAKE) views SIGNOFF_REPORT=$(R111_REPORT)

# IDLE POWER CHECK
# The own idle run on the routed layout with the hand-off extraction, to the same limit as the
# second low-power layout.
r111_idle_check:
	$(LP2_POWER_RUN) power_idle POWER_NETLIST=$(R111)/10_eco.v POWER_DB=$(R111)/10_eco.odb \
	    POWER_SPEF=$(R111)/handoff/routed.spef POWER_SOURCES=$(R111_SOURCES) POWER_SETTINGS=$(R111_SETTINGS) \
	    POWER_LIMITS=$(R111_LIMITS) POWER_OUT=$(R111)/power/routed
	python3 scripts/idle_power_check.py $(R111)/power/routed/idle/summary.tsv --limit $(LP2_IDLE_LIMIT_MW)

# WHOLE-DIE DRC
# Each sign-off DRC draw checks 59 of the die's 294 windows, and favours windows that hold more
# signal wires. The seeds were chosen so that these draws and the whole sign-off's own draw
# (seed 0) together take in every window (run 43). Each draw runs in its own folder; the table
# counts the windows that they checked, compares them with run 43's table, and fails while any
# window is left, a draw read another DEF, or a checked window holds a marker of a judged rule.
R111_DRC_SEEDS ?= 325598 1319554 249644 781441 58561 334214 77749 1706051 1583239 7452 3527
R111_DRC_DRAWS = signoff=$(dir $(R111_REPORT))drc $(foreach seed,$(R111_DRC_SEEDS),seed$(seed)=$(R111)/signoff/drc_seed$(seed)/drc)

.PHONY: r111_drc_draws r111_drc_die

r111_drc_draws: r111_gds
	for seed in $(R111_DRC_SEEDS); do \
	    signoff run $(R111_CONFIG) --only drc --seed $$seed -j $(CORES) -D build=$(BUILD) \
	        --out $(R111)/signoff/drc_seed$$seed || exit 1; \
	done

r111_drc_die:
	$(DRC_WINDOWS) --whole-die --def $(R111)/10_eco.def --run-name pershore_fpc_lp2-r111 --jobs $(CORES) \
	    --table $(R111)/reports/drc_die.tsv \
	    --compare runs/43_r111_drc_windows.tsv $(R111_DRC_DRAWS)
