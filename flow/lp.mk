# LOW-POWER LAYOUT OF RELEASE 1.1
# Release 1.1's patched sources with the clock-gate patch on top, synthesized again with RVT
# allowed and laid out anew in release 1.0's outline and pins. The stages are the flow's own, run
# by a make of this Makefile on the low-power build folder and settings.
LP = $(BUILD)/lp
LP_SOURCES = $(LP)/src
LP_PATCHES = $(OUTLIERS_PATCHES) eco/lp_rtl.patch
LP_SETTINGS = flow/lp_settings.tcl
LP_CONFIG := signoff/pershore_fpc_lp.toml
LP_REPORT = $(LP)/signoff/pershore_fpc_lp/report.json
LP_RTL = $(sort $(wildcard $(LP_SOURCES)/rtl/*.sv))
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) FLOW_SETTINGS=$(LP_SETTINGS) SYNTHESIS_SCRIPT=tools/lp_synth.tcl ECO_IN=$(LP)/9_recover.odb \
    RTL_FILES="$(LP_RTL)" PIN_TABLE=$(LP)/pin_table.tcl

.PHONY: lp_sources lp_synth lp_place lp_placed_check lp_check lp_timing lp_route lp_eco lp_gds lp_picture \
    lp_report lp_signoff lp_early lp_test lp_views

$(LP)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES AND PIN TABLE
$(LP)/stamps/sources.sha: INPUTS = $(LP_PATCHES) scripts/outliers_design.py $(shell find $(FROZEN_SOURCES) -type f | sort)
$(LP)/design.json: $(LP)/stamps/sources.sha
	rm -rf $(LP_SOURCES)
	mkdir -p $(LP_SOURCES)
	cp -r $(FROZEN_SOURCES) $(LP_SOURCES)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/outliers_design.py $(LP_SOURCES) > $@

$(LP)/pin_table.tcl: $(BUILD)/10_eco.odb scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $(BUILD)/10_eco.def --out $@

lp_sources: $(LP)/design.json $(LP)/pin_table.tcl

# STAGES
lp_synth: lp_sources
	$(LP_MAKE) synth

lp_place: lp_sources
	$(LP_MAKE) detail_place

lp_placed_check: lp_sources
	$(LP_MAKE) placed_check

lp_check: lp_sources
	$(LP_MAKE) check

lp_timing: lp_sources
	$(LP_MAKE) timing

lp_route: lp_sources
	$(LP_MAKE) route

lp_eco: lp_sources
	$(LP_MAKE) eco

lp_gds: lp_sources
	$(LP_MAKE) gds layout_picture

lp_picture: lp_sources
	$(LP_MAKE) picture

lp_report: lp_sources
	$(LP_MAKE) report

# SIGN-OFF
lp_signoff: lp_gds lp_report
	signoff run $(LP_CONFIG) -j $(CORES) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(dir $(LP_REPORT)); verdict=$$?; \
	    FLOW_SETTINGS=$(LP_SETTINGS) scripts/project_checks.sh $(LP) $(LP)/10_eco $(LP_SOURCES)/design.json \
	    || verdict=1; exit $$verdict

lp_early: lp_placed_check
	signoff run $(LP_CONFIG) --early $(LP)/6_scan_stitch.def -j $(CORES) -D build=$(BUILD) --out $(LP)/signoff/early

# CONTINUOUS INTEGRATION
# Release 1.1's model and bench on the low-power RTL.
lp_test: $(LP)/design.json
	signoff run $(LP_CONFIG) --only design,bench -j $(CORES) -D build=$(BUILD) --out $(LP)/signoff/function

# HAND-OFF VIEWS
lp_views: lp_gds
	$(LP_MAKE) views SIGNOFF_REPORT=$(LP_REPORT)

# LEVER TRIALS
# Release 1.1's RTL in the flow's own settings, the same with RVT allowed, and the clock gates
# alone, each placed in the same outline, so that the power runs judge each lever before routing.
LP_LEVERS = $(LP)/levers
LP_LEVER_MAKE = $(MAKE) --no-print-directory PIN_TABLE=$(LP)/pin_table.tcl

.PHONY: lp_levers
lp_levers: lp_sources $(OUTLIERS)/design.json
	$(LP_LEVER_MAKE) BUILD=$(LP_LEVERS)/base RTL_FILES="$(OUTLIERS_RTL)" detail_place
	$(LP_LEVER_MAKE) BUILD=$(LP_LEVERS)/rvt FLOW_SETTINGS=$(LP_SETTINGS) SYNTHESIS_SCRIPT=tools/lp_synth.tcl \
	    RTL_FILES="$(OUTLIERS_RTL)" detail_place
	$(LP_LEVER_MAKE) BUILD=$(LP_LEVERS)/gates RTL_FILES="$(LP_RTL)" detail_place

# POWER RUNS
# The project's own power runs on the workload: the three lever trials and the low-power layout
# at placement, release 1.1's routed layout and the low-power routed layout, with idle runs of
# both routed layouts. The low-power layout is read with the hand-off report's extraction. Each
# is a target of its own, so that make -j runs them side by side.
LP_POWER = $(LP)/power
LP_POWER_RUN = $(MAKE) --no-print-directory POWER_THREADS=4
LP_POWER_PLACED = lp_power_base lp_power_rvt lp_power_gates lp_power_placed
LP_POWER_ROUTED = lp_power_outliers lp_power_routed

.PHONY: lp_power_split lp_power_levers lp_power $(LP_POWER_PLACED) $(LP_POWER_ROUTED)

# Release 1.1's split is the sign-off's own power table of its routed layout, summed as ours.
lp_power_split: $(OUTLIERS)/pershore_fpc.gds
	signoff run $(OUTLIERS_CONFIG) --only power -j $(CORES) -D build=$(BUILD) --out $(OUTLIERS)/signoff/power_split
	@mkdir -p $(LP_POWER)/split
	python3 scripts/power_table.py $(OUTLIERS)/signoff/power_split/power/instances.tsv --netlist $(OUTLIERS_ROUTED).v \
	    --limits signoff/pershore_fpc.limits.toml --out $(LP_POWER)/split/outliers_signoff.tsv --registers 25 \
	    --title "sign-off power of release 1.1" | tee $(LP_POWER)/split/outliers_signoff.txt

lp_power_levers: $(LP_POWER_PLACED)
lp_power: $(LP_POWER_ROUTED)

# $(call lp_power_placed,build folder,sources,settings,out)
define lp_power_placed
	$(LP_POWER_RUN) power_run POWER_NETLIST=$(1)/7_detail_place.v POWER_DB=$(1)/7_detail_place.odb \
	    POWER_SOURCES=$(2) POWER_SETTINGS=$(3) POWER_LIMITS=$(LP_LIMITS) POWER_OUT=$(LP_POWER)/$(4)
endef
LP_LIMITS = signoff/pershore_fpc_lp.limits.toml

lp_power_base:
	$(call lp_power_placed,$(LP_LEVERS)/base,$(OUTLIERS_SOURCES),flow/settings.tcl,base)

lp_power_rvt:
	$(call lp_power_placed,$(LP_LEVERS)/rvt,$(OUTLIERS_SOURCES),$(LP_SETTINGS),rvt)

lp_power_gates:
	$(call lp_power_placed,$(LP_LEVERS)/gates,$(LP_SOURCES),flow/settings.tcl,gates)

lp_power_placed:
	$(call lp_power_placed,$(LP),$(LP_SOURCES),$(LP_SETTINGS),placed)

lp_power_outliers:
	$(LP_POWER_RUN) power_run power_idle POWER_NETLIST=$(OUTLIERS_ROUTED).v POWER_DB=$(OUTLIERS_ROUTED).odb \
	    POWER_SPEF=$(OUTLIERS_ROUTED).spef POWER_SOURCES=$(OUTLIERS_SOURCES) POWER_SETTINGS=flow/settings.tcl \
	    POWER_LIMITS=$(LP_LIMITS) POWER_OUT=$(LP_POWER)/outliers

lp_power_routed:
	$(LP_POWER_RUN) power_run power_idle POWER_NETLIST=$(LP)/10_eco.v POWER_DB=$(LP)/10_eco.odb \
	    POWER_SPEF=$(LP)/handoff/routed.spef POWER_SOURCES=$(LP_SOURCES) POWER_SETTINGS=$(LP_SETTINGS) \
	    POWER_LIMITS=$(LP_LIMITS) POWER_OUT=$(LP_POWER)/routed

# WHOLE-DIE DRC
# Each sign-off DRC draw checks 59 of the die's 294 windows and favours those that hold more
# signal wires. The seeds below were chosen until every window of the routed layout had been
# checked (run 30).
LP_DRC_SEEDS ?= 8403 8871 17890 78429 81562 84716 98186 105704 113780 117583 120755 136470 141714 159168
LP_DRC_DRAWS = $(foreach seed,$(LP_DRC_SEEDS),seed$(seed)=$(LP)/signoff/drc_seed$(seed)/drc)

.PHONY: lp_drc_draws lp_drc_die

lp_drc_draws: lp_gds
	for seed in $(LP_DRC_SEEDS); do \
	    signoff run $(LP_CONFIG) --only drc --seed $$seed -j $(CORES) -D build=$(BUILD) \
	        --out $(LP)/signoff/drc_seed$$seed || exit 1; \
	done

lp_drc_die:
	$(DRC_WINDOWS) --whole-die --def $(LP)/10_eco.def --run-name pershore_fpc_lp --jobs $(CORES) \
	    --table $(LP)/reports/drc_die.tsv --compare runs/30_lp_drc_windows.tsv $(LP_DRC_DRAWS)
