# MODEL PIN LOAD
# The block's clock-to-output times against the SS model, looked up at the views' output load alone
# and timed in a top around the model, with the block's paths to PIN_LOAD_PORTS (run 31).
PIN_LOAD ?= $(VIEWS_WORK)/pin_load
PIN_LOAD_PORTS ?= m_axis_tvalid m_axis_tdest[0]
PIN_LOAD_ARGS = --name $(BLOCK) --sdc $(VIEW)_func_ss.sdc --ports $(VIEWS_WORK)/ports_ss.tsv

.PHONY: views_pin_load lp_views_pin_load

$(PIN_LOAD)/top.v $(PIN_LOAD)/top.sdc &: $(VIEW).v $(VIEW)_func_ss.sdc $(VIEWS_WORK)/ports_ss.tsv scripts/model_pin_load.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/model_pin_load.py top $(PIN_LOAD_ARGS) --netlist $(VIEW).v \
	    --top $(PIN_LOAD)/top.v --top-sdc $(PIN_LOAD)/top.sdc

$(PIN_LOAD)/top_ss.tsv: $(PIN_LOAD)/top.v $(PIN_LOAD)/top.sdc $(VIEW)_ss.lib scripts/model_pin_load.tcl
	STEP=top MODEL=$(VIEW)_ss.lib TOP=$(PIN_LOAD)/top.v TOP_NAME=model_top TOP_SDC=$(PIN_LOAD)/top.sdc OUT=$@ \
	    PORTS="$(PIN_LOAD_PORTS)" $(LAYOUT) scripts/model_pin_load.tcl > $(PIN_LOAD)/top.log 2>&1 \
	    || { tail -20 $(PIN_LOAD)/top.log; exit 1; }

$(PIN_LOAD)/paths.txt: $(VIEW)_ss.spef $(MODEL_SDC) $(ROUTED_DB) scripts/model_pin_load.tcl
	@mkdir -p $(@D)
	STEP=paths ROUTED_DB=$(ROUTED_DB) SDC=$(MODEL_SDC) SPEF=$< PORTS="$(PIN_LOAD_PORTS)" \
	    $(LAYOUT) scripts/model_pin_load.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

views_pin_load: $(PIN_LOAD)/top_ss.tsv $(PIN_LOAD)/paths.txt $(VIEW)_ss.lib
	$(PYTHON_EXE) scripts/model_pin_load.py compare $(PIN_LOAD_ARGS) --liberty $(VIEW)_ss.lib \
	    --top-timing $(PIN_LOAD)/top_ss.tsv --out $(PIN_LOAD)/compare_ss.tsv \
	    --show $(foreach port,$(PIN_LOAD_PORTS),'$(port)') > $(PIN_LOAD)/compare_ss.txt
	cat $(PIN_LOAD)/compare_ss.txt

lp_views_pin_load: lp_sources
	$(LP_MAKE) views_pin_load
