# ACTIVITY POWER
# A gate-level run of a stage's netlist counts the toggles of every net, and the router's timer
# turns them into a power table of the same layout at SS, with the stage's SPEF or with wires
# estimated from placement. The table is then summed by group, unit and register group, with the
# SRAM estimates of the limits file added.
include tools/power.mk

POWER_NETLIST ?= $(BUILD)/7_detail_place.v
POWER_DB ?= $(BUILD)/7_detail_place.odb
POWER_SPEF ?=
# 1 for a stage with a clock tree but no SPEF, such as 8_cts
POWER_CLOCK_TREE ?=
POWER_SOURCES ?= $(BUILD)/outliers/src
POWER_OUT ?= $(BUILD)/power
POWER_SETTINGS ?= $(FLOW_SETTINGS)
POWER_LIMITS ?= signoff/pershore_fpc.limits.toml
POWER_TEST ?= workload
# The idle bench releases its resets 64 cycles before this time, so the reset is left out.
POWER_IDLE_FROM_NS ?= 160

.PHONY: power_run power_idle

# INPUTS
# The layout's files are taken as they are and never built from here, even where another rule
# could make them, so they enter only through a content stamp.
POWER_INPUTS = $(POWER_NETLIST) $(POWER_DB) $(POWER_SPEF) $(POWER_SOURCES)/tb/pershore_fpc_tb.sv
$(POWER_OUT)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(POWER_INPUTS); do test -f $$file || { echo "power: $$file is missing"; exit 1; }; done
	@sha256sum $(POWER_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CELL MODELS
# The platform's models are of RVT cells, and the netlist's LVT and SLVT cells take copies under
# their own names. dff.v is left out because it redefines flops that the full models cover.
POWER_MODELS = $(POWER_OUT)/models
POWER_CELL_SOURCES = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

$(POWER_MODELS)/stamp:
	@mkdir -p $(@D)
	for file in $(POWER_CELL_SOURCES); do for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$${vt}_$$(basename $$file); done; done
	touch $@

# PROBE
$(POWER_OUT)/probe.sv: $(POWER_OUT)/inputs.sha scripts/activity_probe.py
	@mkdir -p $(@D)
	python3 scripts/activity_probe.py $(POWER_NETLIST) --probe $@ --names $(POWER_OUT)/nets.txt

# GATE-LEVEL RUNS
# A bench and the simulator's build folder take some 700 MB each, so the folder is removed once
# the bench is built and the bench once its counts are written.
POWER_DESIGN = sim/fakeram7_128x64.sv sim/fakeregfile_32x46.sv
POWER_COMMON = power/activity_top.sv $(POWER_OUT)/probe.sv power/activity_count.cpp $(POWER_MODELS)/stamp \
    $(POWER_OUT)/inputs.sha

$(POWER_OUT)/workload/bench: $(POWER_COMMON) $(POWER_DESIGN)
	@mkdir -p $(@D)
	$(POWER_SIMULATE) --Mdir $(@D)/obj -o $(abspath $@) -DPOWER_BENCH=pershore_fpc_tb \
	    '-DCASE_DIR="$(abspath $(POWER_SOURCES))/tests/cases/"' $(filter %.sv %.v %.cpp,$^) \
	    $(POWER_NETLIST) $(POWER_SOURCES)/tb/pershore_fpc_tb.sv \
	    $(wildcard $(POWER_MODELS)/*.v) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	rm -rf $(@D)/obj

$(POWER_OUT)/idle/bench: $(POWER_COMMON) $(POWER_DESIGN) power/idle_tb.sv
	@mkdir -p $(@D)
	$(POWER_SIMULATE) --Mdir $(@D)/obj -o $(abspath $@) -DPOWER_BENCH=power_idle_tb \
	    $(filter %.sv %.v %.cpp,$^) $(POWER_NETLIST) $(wildcard $(POWER_MODELS)/*.v) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }
	rm -rf $(@D)/obj

# A bench writes its counts even when it fails, so they are kept only after a pass.
# Release 1.0's bench reads its cases from tests/cases below the folder it runs in.
$(POWER_OUT)/workload/activity.tsv: $(POWER_OUT)/workload/bench
	cd $(POWER_SOURCES) && $(abspath $<) +test=$(POWER_TEST) +activity=$(abspath $@).partial \
	    +activity_names=$(abspath $(POWER_OUT)/nets.txt) > $(abspath $(@D))/sim.log 2>&1; \
	    grep -q "^BENCH PASS" $(abspath $(@D))/sim.log || { tail -20 $(abspath $(@D))/sim.log; exit 1; }
	mv $@.partial $@

$(POWER_OUT)/idle/activity.tsv: $(POWER_OUT)/idle/bench
	cd $(@D) && ./bench +activity=activity.tsv.partial +activity_names=../nets.txt \
	    +activity_from_ns=$(POWER_IDLE_FROM_NS) > sim.log 2>&1; grep -q "^IDLE PASS" sim.log || { tail -20 sim.log; exit 1; }
	mv $@.partial $@

# POWER TABLES
$(POWER_OUT)/%/instances.tsv: $(POWER_OUT)/%/activity.tsv flow/activity_power.tcl $(POWER_OUT)/inputs.sha
	FLOW_SETTINGS=$(POWER_SETTINGS) THREADS=$(POWER_THREADS) STAGE_IN=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
	    POWER_CLOCK_TREE=$(POWER_CLOCK_TREE) \
	    POWER_ACTIVITY=$< POWER_TABLE=$@.partial REPORTS=$(@D) SDC=constraints/func.sdc \
	    $(LAYOUT) flow/activity_power.tcl > $(@D)/power.log 2>&1 || { tail -20 $(@D)/power.log; exit 1; }
	mv $@.partial $@

$(POWER_OUT)/%/summary.tsv: $(POWER_OUT)/%/instances.tsv scripts/power_table.py $(POWER_LIMITS)
	python3 scripts/power_table.py $< --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) --out $@ \
	    --title "$* power of $(POWER_DB)" > $(@D)/summary.txt || { cat $(@D)/summary.txt; exit 1; }
	cat $(@D)/summary.txt

.PRECIOUS: $(POWER_OUT)/%/instances.tsv
.INTERMEDIATE: $(POWER_OUT)/workload/bench $(POWER_OUT)/idle/bench

power_run: $(POWER_OUT)/workload/summary.tsv
power_idle: $(POWER_OUT)/idle/summary.tsv
