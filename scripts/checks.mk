# SCAN, FOUR-STATE AND SLVT CHECKS
# Each takes NETLIST= or DEF= and defaults to the flow's placed netlist in BUILD.
include tools/simulate.mk

NETLIST ?= $(BUILD)/7_detail_place.v
DEF ?= $(BUILD)/7_detail_place.def
SLVT_LIMIT ?= 32
CHECKS_BUILD = $(BUILD)/checks

CELL_MODELS = $(CHECKS_BUILD)/cells/cells.v
MACRO_MODELS = sim/cells/ICGx2_ASAP7_75t_SL.sv sim/cells/icg_variants.sv sim/fakeram7_128x64.sv sim/fakeregfile_32x46.sv
CELL_LIBRARIES = $(shell tclsh <<< 'source $(FLOW_SETTINGS); puts $$cell_libraries')

.PHONY: scan_flush scan_flush_broken xcheck xcheck_no_reset xcheck_flop_reset slvt_share cell_models

# CELL MODELS
# Behavioural models of every cell in the synthesis libraries. The clock gate has no function
# in its Liberty and is left out, so its own model stands in sim/cells.
$(CELL_MODELS): flow/settings.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p '$(foreach library,$(CELL_LIBRARIES),read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@'

cell_models: $(CELL_MODELS)

# SCAN FLUSH
scan_flush: $(CELL_MODELS)
	python3 scripts/scan_flush.py --netlist $(NETLIST) --build $(CHECKS_BUILD)/scan_flush \
	    --models $(CELL_MODELS) $(MACRO_MODELS) --bench sim/scan/scan_flush_tb.sv \
	    --simulator "$(SIMULATE) --top scan_flush_tb"

# One scan input taken from another chain and one scan enable held low. Run by hand: it must fail.
scan_flush_broken: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/scan_flush_broken
	python3 scripts/break_scan_chain.py $(NETLIST) $(CHECKS_BUILD)/scan_flush_broken/broken.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	python3 scripts/scan_flush.py --netlist $(CHECKS_BUILD)/scan_flush_broken/broken.v \
	    --build $(CHECKS_BUILD)/scan_flush_broken --models $(CELL_MODELS) $(MACRO_MODELS) \
	    --bench sim/scan/scan_flush_tb.sv --simulator "$(SIMULATE) --top scan_flush_tb"

# FOUR-STATE RESET CHECK
XCHECK_DESIGN ?= design.json
XCHECK = scripts/xcheck --design $(XCHECK_DESIGN) --netlist $(NETLIST) --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
    --bench sim/scan/xcheck_tb.sv --simulator "$(SIMULATE) --top xcheck_tb"

xcheck: $(CELL_MODELS)
	$(XCHECK) --build $(CHECKS_BUILD)/xcheck

# Both resets left high. Run by hand: it must fail.
xcheck_no_reset: $(CELL_MODELS)
	$(XCHECK) --build $(CHECKS_BUILD)/xcheck_no_reset --skip-reset

# The flop behind m_axis_tvalid holds its own state, so no reset reaches it. Run by hand: it must fail.
xcheck_flop_reset: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/xcheck_flop_reset
	python3 scripts/remove_flop_reset.py $(NETLIST) $(CHECKS_BUILD)/xcheck_flop_reset/netlist.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	$(XCHECK) --build $(CHECKS_BUILD)/xcheck_flop_reset --no-rtl \
	    --netlist $(CHECKS_BUILD)/xcheck_flop_reset/netlist.v

# SLVT SHARE
slvt_share:
	python3 scripts/slvt_share.py $(DEF) --limit $(SLVT_LIMIT)
