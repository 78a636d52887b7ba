# SYNTHESIS
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTHESIS_SCRIPT)

# PLACE AND ROUTE
LAYOUT = laypnr -exit

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQCHECK_LIBRARIES = $(shell tclsh <<< 'source flow/settings.tcl; puts [concat $$cell_libraries $$macro_libraries]')

$(BUILD)/eqcheck/in/reference.v: $(RTL_FILES) | $(BUILD)/synth.v
	@mkdir -p $(@D)
	gatesyn ref --top pershore_fpc --threads $(THREADS) --remove-port scan_out \
	    $(foreach library,$(EQCHECK_LIBRARIES),--lib $(library)) -o $@ $(RTL_FILES)

$(BUILD)/eqcheck/in/netlist.v: $(BUILD)/6_scan_stitch.odb
	@mkdir -p $(@D)
	python3 tools/remove_port.py scan_out $(BUILD)/6_scan_stitch.v $@

$(BUILD)/eqcheck/job.yaml: $(BUILD)/eqcheck/in/reference.v $(BUILD)/eqcheck/in/netlist.v
	rm -rf $(@D)/in/stages
	cp -r $(BUILD)/synth_stages $(@D)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'pershore_fpc'"; \
	  echo "verilog_design2_top: 'pershore_fpc'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(EQCHECK_LIBRARIES),'$(library)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; } > $@

equivalence: $(BUILD)/eqcheck/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	tail -5 $(EQCHECK_DIR)/eqcheck.log
