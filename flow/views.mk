# HAND-OFF VIEWS
# Written from the last routed database, with its DEF beside it. Each session is timed.
ROUTED_DB ?= $(BUILD)/10_eco.odb
ROUTED_DEF = $(ROUTED_DB:.odb=.def)
SIGNOFF_REPORT ?= $(BUILD)/signoff/pershore_fpc/report.json
BLOCK = pershore_fpc
VIEWS = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW = $(VIEWS)/$(BLOCK)
VIEW_ENV = ROUTED_DB=$(ROUTED_DB) VIEWS=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK)
MODEL_SDC = $(VIEWS_WORK)/model_func.sdc

.PHONY: views_check_broken

# $(call session,name,command)
define session
	@mkdir -p $(VIEWS) $(VIEWS_WORK)/logs
	@start=$$(date +%s%N); \
	$(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/logs/$(1).log; exit 1; }; \
	printf '%-16s %6.1f s\n' $(1) "$$(( $$(date +%s%N) - start ))e-9" | tee $(VIEWS_WORK)/logs/$(1).time
endef

# A link to the GDS that make gds writes for sign-off. The check compares it with the one that
# sign-off judged.
$(VIEW).gds:
	@mkdir -p $(@D)
	ln -sfn ../$(BLOCK).gds $@

$(VIEW).lef: $(ROUTED_DB) flow/views.tcl
	$(call session,abstract,VIEW=abstract $(VIEW_ENV) $(LAYOUT) flow/views.tcl)

$(VIEW).v $(VIEW)_physical.v &: $(ROUTED_DB) flow/views.tcl
	$(call session,netlist,VIEW=netlist $(VIEW_ENV) $(LAYOUT) flow/views.tcl)

# One file a mode and corner, written with that corner's libraries and parasitics: the port
# delays name the register nearest the tree's mean arrival at that corner, as the sign-off picks
# it in each of its sessions.
$(VIEW)_func_%.sdc: constraints/func.sdc $(VIEW)_%.spef $(ROUTED_DB) flow/views.tcl
	$(call session,sdc_func_$*,VIEW=sdc MODE=func CORNER=$* SDC=$< SPEF=$(VIEW)_$*.spef $(VIEW_ENV) $(LAYOUT) flow/views.tcl)

$(VIEW)_shift_%.sdc: constraints/shift.sdc $(VIEW)_%.spef $(ROUTED_DB) flow/views.tcl
	$(call session,sdc_shift_$*,VIEW=sdc MODE=shift CORNER=$* SDC=$< SPEF=$(VIEW)_$*.spef $(VIEW_ENV) $(LAYOUT) flow/views.tcl)

# The place and route tool's own extraction read the block 9 ps slower than sign-off at SS, so
# OpenROAD extracts the SPEF with the sign-off's rules and cut resistances.
$(VIEW)_ss.spef $(VIEW)_ff.spef &: $(ROUTED_DB) flow/extract.tcl
	$(call session,extract,ROUTED_DEF=$(ROUTED_DEF) SPEF_FILES="$(VIEW)_ss.spef $(VIEW)_ff.spef" \
	    openroad -exit -no_init -threads $(THREADS) flow/extract.tcl)

$(MODEL_SDC): $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(VIEW)_%.lib: $(VIEW)_%.spef $(MODEL_SDC) $(ROUTED_DB) flow/views.tcl
	$(call session,model_$*,VIEW=model CORNER=$* SDC=$(MODEL_SDC) SPEF=$< $(VIEW_ENV) $(LAYOUT) flow/views.tcl)

VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_physical.v $(VIEW)_func_ss.sdc $(VIEW)_func_ff.sdc $(VIEW)_shift_ss.sdc $(VIEW)_shift_ff.sdc \
    $(VIEW)_ss.spef $(VIEW)_ff.spef $(VIEW)_ss.lib $(VIEW)_ff.lib

# READ-BACK CHECK
$(VIEWS_WORK)/ports_ss.tsv: $(VIEW)_ss.spef $(MODEL_SDC) $(ROUTED_DB) scripts/check_views.tcl
	$(call session,check_ports,CHECK=ports CORNER=ss SDC=$(MODEL_SDC) SPEF=$< OUT=$@ ROUTED_DB=$(ROUTED_DB) \
	    $(LAYOUT) scripts/check_views.tcl)

# The read-back times the views in OpenSTA, the sign-off's timer, as a chip's top would. The
# place and route tool's timer read one AO32x1 arc of release 1.1.1 7.5 ps slower than OpenSTA
# with the same netlist, parasitics and constraints, and so missed the sign-off's setup by 8 ps.
$(VIEWS_WORK)/readback_%.tsv: $(VIEW).v $(VIEW)_%.spef $(VIEW)_func_%.sdc scripts/check_views.tcl
	$(call session,check_readback_$*,CHECK=readback CORNER=$* TOP=$(BLOCK) NETLIST=$< SDC=$(VIEW)_func_$*.sdc \
	    SPEF=$(VIEW)_$*.spef OUT=$@ sta -no_splash -exit scripts/check_views.tcl)

CHECK_INPUTS = $(VIEWS_WORK)/ports_ss.tsv $(VIEWS_WORK)/readback_ss.tsv $(VIEWS_WORK)/readback_ff.tsv
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --views $(VIEWS) --name $(BLOCK) --def $(ROUTED_DEF) \
    --ports $(VIEWS_WORK)/ports_ss.tsv --readback $(VIEWS_WORK)/readback_ss.tsv $(VIEWS_WORK)/readback_ff.tsv \
    --report $(SIGNOFF_REPORT)

views: $(VIEW_FILES) $(CHECK_INPUTS)
	$(CHECK_VIEWS)

# One output pin moved to the west edge of a copy of the LEF, and one input renamed in a copy of
# the SS model. Run by hand: it must fail.
BROKEN = $(VIEWS_WORK)/broken
views_check_broken: $(VIEW_FILES) $(CHECK_INPUTS)
	@mkdir -p $(BROKEN)
	sed '/^  PIN m_axis_tdata\[0\]$$/,/^  END m_axis_tdata\[0\]$$/ s/RECT .*/RECT  0 7.424 0.07 7.456 ;/' \
	    $(VIEW).lef > $(BROKEN)/$(BLOCK).lef
	sed 's/pin("s_axis_tvalid")/pin("s_axis_tvalid_in")/' $(VIEW)_ss.lib > $(BROKEN)/$(BLOCK)_ss.lib
	$(CHECK_VIEWS) --lef $(BROKEN)/$(BLOCK).lef --liberty $(BROKEN)/$(BLOCK)_ss.lib $(VIEW)_ff.lib
