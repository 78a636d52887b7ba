# SECOND LOW-POWER LAYOUT OF RELEASE 1.1
# The first low-power layout's sources with two-level gating in the lanes and gates on the port
# data registers, synthesized and laid out as the first one in release 1.0's outline and pins.
LP2 = $(BUILD)/lp2
LP2_SOURCES = $(LP2)/src
LP2_PATCHES = $(LP_PATCHES) eco/lp2_bench.patch eco/lp2_rtl.patch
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
	    || verdict=1; $(MAKE) --no-print-directory lp2_idle_check || verdict=1; exit $$verdict

lp2_early: lp2_placed_check
	signoff run $(LP2_CONFIG) --early $(LP2)/6_scan_stitch.def -j $(CORES) -D build=$(BUILD) --out $(LP2)/signoff/early

# CONTINUOUS INTEGRATION
# Release 1.1's model and bench on the second low-power RTL.
lp2_test: $(LP2)/design.json
	signoff run $(LP2_CONFIG) --only design,bench -j $(CORES) -D build=$(BUILD) --out $(LP2)/signoff/function

# HAND-OFF VIEWS
lp2_views: lp2_gds
	$(LP2_MAKE) views SIGNOFF_REPORT=$(LP2_REPORT)

# OUTPUT PORT PATHS
# The project checks run the same check on the routed layout, because the settings name the cells.
.PHONY: lp2_port_paths
lp2_port_paths:
	python3 scripts/check_port_paths.py $(LP2)/10_eco.v --settings $(LP2_SETTINGS)

# LEVER TRIALS
# The first low-power RTL with only the lane files of the second one, and with only its port
# files, each placed in the same outline with the second layout's settings. The first layout at
# placement is the base, and the second layout at placement holds both levers.
LP2_LEVERS = $(LP2)/levers
LP2_LEVER_FILES_lanes = fpc_lane.sv fpc_lane_fifo.sv fpc_predictor.sv fpc_packer.sv
LP2_LEVER_FILES_ports = fpc_axis_in.sv fpc_axis_out.sv pershore_fpc.sv
LP2_LEVER_MAKE = $(MAKE) --no-print-directory FLOW_SETTINGS=$(LP2_SETTINGS) SYNTHESIS_SCRIPT=tools/lp_synth.tcl \
    PIN_TABLE=$(LP2)/pin_table.tcl
lp2_lever_rtl = $(patsubst $(LP_SOURCES)/%,$(LP2_LEVERS)/$(1)/src/%,$(LP_RTL))

.PHONY: lp2_levers

$(LP2_LEVERS)/%/src/copied: $(LP)/design.json $(LP2)/design.json
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -r $(LP_SOURCES) $(@D)
	cp $(addprefix $(LP2_SOURCES)/rtl/,$(LP2_LEVER_FILES_$*)) $(@D)/rtl/
	touch $@

lp2_levers: lp2_sources $(LP2_LEVERS)/lanes/src/copied $(LP2_LEVERS)/ports/src/copied
	$(LP2_LEVER_MAKE) BUILD=$(LP2_LEVERS)/lanes RTL_FILES="$(call lp2_lever_rtl,lanes)" detail_place
	$(LP2_LEVER_MAKE) BUILD=$(LP2_LEVERS)/ports RTL_FILES="$(call lp2_lever_rtl,ports)" detail_place

# POWER RUNS
# The project's own runs on the workload and the idle bench at placement, for the base, the two
# trials and the second layout. All four run release 1.1's bench from the first layout's sources,
# so the workload is the same. Each is a target of its own, so that make -j 2 runs two side by side.
LP2_POWER = $(LP2)/power
LP2_POWER_RUN = $(MAKE) --no-print-directory POWER_THREADS=4
LP2_POWER_TRIALS = base lanes ports both
LP2_POWER_PLACED = $(addprefix lp2_power_,$(LP2_POWER_TRIALS))

.PHONY: lp2_power_levers lp2_idle_check $(LP2_POWER_PLACED)

# $(call lp2_power_placed,build folder,settings,out)
define lp2_power_placed
	$(LP2_POWER_RUN) power_run power_idle POWER_NETLIST=$(1)/7_detail_place.v POWER_DB=$(1)/7_detail_place.odb \
	    POWER_SOURCES=$(LP_SOURCES) POWER_SETTINGS=$(2) POWER_LIMITS=$(LP2_LIMITS) POWER_OUT=$(LP2_POWER)/$(3)
endef

lp2_power_base:
	$(call lp2_power_placed,$(LP),$(LP_SETTINGS),base)

lp2_power_lanes:
	$(call lp2_power_placed,$(LP2_LEVERS)/lanes,$(LP2_SETTINGS),lanes)

lp2_power_ports:
	$(call lp2_power_placed,$(LP2_LEVERS)/ports,$(LP2_SETTINGS),ports)

lp2_power_both:
	$(call lp2_power_placed,$(LP2),$(LP2_SETTINGS),both)

lp2_power_levers: $(LP2_POWER_PLACED)
	python3 scripts/power_levers.py $(foreach trial,$(LP2_POWER_TRIALS),$(trial)=$(LP2_POWER)/$(trial)) \
	    --out $(LP2_POWER)/levers.tsv

# Placement has no clock tree, so the fine gates moving under the lane gate show only once the
# tree is built. The same four runs are repeated on each layout after the clock tree, before routing.
LP2_POWER_TREE = $(addprefix lp2_power_tree_,$(LP2_POWER_TRIALS))

.PHONY: lp2_levers_tree lp2_power_tree $(LP2_POWER_TREE)

lp2_levers_tree: lp2_levers
	$(LP2_LEVER_MAKE) BUILD=$(LP2_LEVERS)/lanes RTL_FILES="$(call lp2_lever_rtl,lanes)" cts
	$(LP2_LEVER_MAKE) BUILD=$(LP2_LEVERS)/ports RTL_FILES="$(call lp2_lever_rtl,ports)" cts

# $(call lp2_power_tree,build folder,settings,out)
define lp2_power_tree
	$(LP2_POWER_RUN) power_run power_idle POWER_NETLIST=$(1)/8_cts.v POWER_DB=$(1)/8_cts.odb POWER_CLOCK_TREE=1 \
	    POWER_SOURCES=$(LP_SOURCES) POWER_SETTINGS=$(2) POWER_LIMITS=$(LP2_LIMITS) POWER_OUT=$(LP2_POWER)/tree_$(3)
endef

lp2_power_tree_base:
	$(call lp2_power_tree,$(LP),$(LP_SETTINGS),base)

lp2_power_tree_lanes:
	$(call lp2_power_tree,$(LP2_LEVERS)/lanes,$(LP2_SETTINGS),lanes)

lp2_power_tree_ports:
	$(call lp2_power_tree,$(LP2_LEVERS)/ports,$(LP2_SETTINGS),ports)

lp2_power_tree_both:
	$(call lp2_power_tree,$(LP2),$(LP2_SETTINGS),both)

lp2_power_tree: $(LP2_POWER_TREE)
	python3 scripts/power_levers.py $(foreach trial,$(LP2_POWER_TRIALS),$(trial)=$(LP2_POWER)/tree_$(trial)) \
	    --out $(LP2_POWER)/levers_tree.tsv

# IDLE POWER CHECK
# The own idle run on the routed layout with the hand-off extraction, as the first layout's was
# read. The SRAM estimates assume full activity, so the limit holds the cells and SRAM models.
LP2_IDLE_LIMIT_MW ?= 2.2

lp2_idle_check:
	$(LP2_POWER_RUN) power_idle POWER_NETLIST=$(LP2)/10_eco.v POWER_DB=$(LP2)/10_eco.odb \
	    POWER_SPEF=$(LP2)/handoff/routed.spef POWER_SOURCES=$(LP2_SOURCES) POWER_SETTINGS=$(LP2_SETTINGS) \
	    POWER_LIMITS=$(LP2_LIMITS) POWER_OUT=$(LP2_POWER)/routed
	python3 scripts/idle_power_check.py $(LP2_POWER)/routed/idle/summary.tsv --limit $(LP2_IDLE_LIMIT_MW)

# WHOLE-DIE DRC
# Each sign-off DRC draw checks 59 of the die's 294 windows and favours those that hold more
# signal wires. The seeds below were chosen until every window of the routed layout had been
# checked (run 35).
LP2_DRC_SEEDS ?= 1 3015 3042 17822 23895 41361 45509 46434 62054 72588 89053 92423 94088 101274 145299
LP2_DRC_DRAWS = $(foreach seed,$(LP2_DRC_SEEDS),seed$(seed)=$(LP2)/signoff/drc_seed$(seed)/drc)

.PHONY: lp2_drc_draws lp2_drc_die

lp2_drc_draws: lp2_gds
	for seed in $(LP2_DRC_SEEDS); do \
	    signoff run $(LP2_CONFIG) --only drc --seed $$seed -j $(CORES) -D build=$(BUILD) \
	        --out $(LP2)/signoff/drc_seed$$seed || exit 1; \
	done

lp2_drc_die:
	$(DRC_WINDOWS) --whole-die --def $(LP2)/10_eco.def --run-name pershore_fpc_lp2 --jobs $(CORES) \
	    --table $(LP2)/reports/drc_die.tsv --compare runs/35_lp2_drc_windows.tsv $(LP2_DRC_DRAWS)

# INSERTION OF THE GATED FLOPS
# The flops behind the fine gates sit behind the lane gate as well, so their range is reported
# apart, with the port data registers behind their own gates.
LP2_GATED_GROUPS = fifo_entries {gen_lane*.u_lane.u_fifo.g_entry*} \
    row_words {gen_lane*.u_lane.u_predictor.g_row_*} \
    packer_entries {gen_lane*.u_lane.u_packer.g_entry*} \
    head {u_axis_in.head_*} skid {u_axis_in.skid_*} \
    output {u_axis_out.m_axis_tdata* u_axis_out.m_axis_tdest* u_axis_out.m_axis_tlast*} \
    spare {u_axis_out.spare_*}

.PHONY: lp2_gated_insertion

lp2_gated_insertion:
	for corner in ss ff; do \
	    FLOW_SETTINGS=$(LP2_SETTINGS) CORNER=$$corner ROUTED_DB=$(LP2)/10_eco.odb SPEF=$(LP2)/handoff/routed.spef \
	        SDC=constraints/func.sdc GATED_GROUPS='$(LP2_GATED_GROUPS)' OUT=$(LP2)/reports/gated_insertion_$$corner.txt \
	        $(LAYOUT) flow/gated_insertion.tcl > $(LP2)/logs/gated_insertion_$$corner.log 2>&1 \
	        || { tail -20 $(LP2)/logs/gated_insertion_$$corner.log; exit 1; }; \
	done
	cat $(LP2)/reports/gated_insertion_ss.txt $(LP2)/reports/gated_insertion_ff.txt
