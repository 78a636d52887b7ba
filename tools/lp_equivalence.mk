# LOW-POWER RTL EQUIVALENCE
# Each block that the clock-gate patch changes is proved on its own, wrapped as fpc_lane drives it,
# and fpc_lane is proved whole (formal/README.md gives the argument that carries these up to the
# top). The golden is release 1.1's RTL as a reference, the candidate the low-power RTL synthesized
# with registers kept. Every proof runs with test_mode free and again with test_mode held at 0.
LP_EQUIVALENCE = $(LP)/equivalence
LP_EQUIVALENCE_UNITS = lane_fifo predictor packer lane
LP_EQUIVALENCE_LIBRARIES = $(foreach library,$(EQCHECK_LIBRARIES),--lib $(library))
LP_EQUIVALENCE_PERIOD = 1250

# UNITS
lane_fifo_TOP = lane_fifo_check
lane_fifo_SOURCES = formal/lane_fifo_check.sv
lane_fifo_RTL = fpc_lane_fifo.sv fpc_clock_gate.sv

predictor_TOP = predictor_check
predictor_SOURCES = formal/predictor_check.sv
predictor_RTL = fpc_predictor.sv fpc_plane_ram.sv fpc_clock_gate.sv

packer_TOP = packer_check
packer_SOURCES = formal/packer_check.sv
packer_RTL = fpc_packer.sv fpc_clock_gate.sv

lane_TOP = fpc_lane
lane_RTL = fpc_lane.sv fpc_lane_fifo.sv fpc_fp2fix.sv fpc_predictor.sv fpc_plane_ram.sv fpc_quantizer.sv \
    fpc_histogram.sv fpc_hist_ram.sv fpc_encoder.sv fpc_packer.sv fpc_clock_gate.sv
lane_CLOCK = clk
lane_RESET = 'reset: {rst: 1}' 'reset_cycles: 3' 'unset_registers: chosen_after_reset'

# A word gate's latch can power up open while the lane gate's is shut, so one edge may load a
# predictor row word that release 1.1 would have left alone. That proof starts from one edge with the
# lane enable high, which the lane has through every core reset.
predictor_RESET = 'reset: {lane_enable: 1}' 'reset_cycles: 1'

# The gated words take the names of release 1.1's arrays, so the checker pairs them by name.
# Only instance names change.
LP_EQUIVALENCE_NAMES = -e 's/u_predictor\.g_row_(current|top)\[([0-9]+)\]\.word\[/u_predictor.row_\1[\2][/g' \
    -e 's/u_fifo\.g_entry\[([0-9]+)\]\.beat\[/u_fifo.beats[\1][/g' \
    -e 's/u_packer\.g_entry\[([0-9]+)\]\.entry_data\[/u_packer.fifo_data[\1][/g' \
    -e 's/u_packer\.g_entry\[([0-9]+)\]\.entry_last\$$/u_packer.fifo_last[\1]$$/g'

.PHONY: lp_rtl_equivalence lp_rtl_equivalence_broken
.PRECIOUS: $(LP_EQUIVALENCE)/%/in/reference.v $(LP_EQUIVALENCE)/%/in/netlist.v

# REFERENCES AND NETLISTS
$(LP_EQUIVALENCE)/%/in/reference.v: $(OUTLIERS)/design.json $(wildcard formal/*.sv)
	@mkdir -p $(@D)
	gatesyn ref --top $($*_TOP) --threads $(THREADS) $(LP_EQUIVALENCE_LIBRARIES) -o $@ \
	    $($*_SOURCES) $(addprefix $(OUTLIERS_SOURCES)/rtl/,$($*_RTL)) > $(LP_EQUIVALENCE)/$*/reference.log 2>&1 \
	    || { tail -20 $(LP_EQUIVALENCE)/$*/reference.log; exit 1; }

# $(call lp_equivalence_netlist,unit,source folder,folder)
define lp_equivalence_netlist
	@mkdir -p $(3)/in
	rm -rf $(3)/in/stages
	gatesyn --top $($(1)_TOP) --threads $(THREADS) $(LP_EQUIVALENCE_LIBRARIES) --same-polarity \
	    --registers keep --period $(LP_EQUIVALENCE_PERIOD) -D LOW_POWER --stages $(3)/in/stages -o $(3)/synth.v \
	    $($(1)_SOURCES) $(addprefix $(2)/,$($(1)_RTL)) > $(3)/synth.log 2>&1 \
	    || { tail -20 $(3)/synth.log; exit 1; }
	sed -E $(LP_EQUIVALENCE_NAMES) $(3)/synth.v > $(3)/in/netlist.v
endef

$(LP_EQUIVALENCE)/%/in/netlist.v: $(LP)/design.json $(wildcard formal/*.sv)
	$(call lp_equivalence_netlist,$*,$(LP_SOURCES)/rtl,$(LP_EQUIVALENCE)/$*)

# Lane FIFO entry 5 loads on every edge of its gate, which only test mode shows.
LP_BROKEN = $(LP_EQUIVALENCE)/broken
$(LP_BROKEN)/in/netlist.v: $(LP)/design.json formal/lane_fifo_check.sv
	rm -rf $(LP_BROKEN)/rtl
	mkdir -p $(LP_BROKEN)/rtl
	cp $(addprefix $(LP_SOURCES)/rtl/,$(lane_fifo_RTL)) $(LP_BROKEN)/rtl/
	sed -i 's/if (entry_write) begin/if (entry_write || e == 5) begin/' $(LP_BROKEN)/rtl/fpc_lane_fifo.sv
	grep -q 'entry_write || e == 5' $(LP_BROKEN)/rtl/fpc_lane_fifo.sv
	$(call lp_equivalence_netlist,lane_fifo,$(LP_BROKEN)/rtl,$(LP_BROKEN))

$(LP_BROKEN)/in/reference.v: $(LP_EQUIVALENCE)/lane_fifo/in/reference.v
	@mkdir -p $(@D)
	cp $< $<.boxes $(@D)/

# JOBS
# $(call lp_equivalence_job,unit,constants,job lines)
define lp_equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(EQCHECK_LIBRARIES),'$(library)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['$(or $($(1)_CLOCK),free_clk)']"; \
	  echo "constants: {$(2)}"; \
	  $(if $(3),printf '%s\n' $(3);) \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: '$(basename $(@F))_report.json'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; } > $@
endef

$(LP_EQUIVALENCE)/%/free.yaml: $(LP_EQUIVALENCE)/%/in/reference.v $(LP_EQUIVALENCE)/%/in/netlist.v tools/lp_equivalence.mk
	$(call lp_equivalence_job,$*,,$($*_RESET))

$(LP_EQUIVALENCE)/%/held.yaml: $(LP_EQUIVALENCE)/%/in/reference.v $(LP_EQUIVALENCE)/%/in/netlist.v tools/lp_equivalence.mk
	$(call lp_equivalence_job,$*,test_mode: 0,$($*_RESET))

$(LP_BROKEN)/free.yaml: $(LP_BROKEN)/in/reference.v $(LP_BROKEN)/in/netlist.v tools/lp_equivalence.mk
	$(call lp_equivalence_job,lane_fifo,,)

$(LP_BROKEN)/held.yaml: $(LP_BROKEN)/in/reference.v $(LP_BROKEN)/in/netlist.v tools/lp_equivalence.mk
	$(call lp_equivalence_job,lane_fifo,test_mode: 0,)

# Runs the job file named by the shell variable job; the exit code and seconds go beside its log.
lp_equivalence_run = base=$${job%.yaml}; name=$$(basename $$base); \
    (cd "$$(realpath $$(dirname $$job))" && start=$$(date +%s) \
        && { eqcheck --config $$name.yaml > $$name.log 2>&1; echo $$? > $$name.rc; } \
        && echo "$$(( $$(date +%s) - start )) s" > $$name.time); \
    echo "$$job: exit $$(cat $$base.rc) after $$(cat $$base.time)"; \
    grep -h 'Verdict:' $$base.log | sed 's/^.*Verdict:/  Verdict:/'

LP_EQUIVALENCE_JOBS = $(foreach unit,$(LP_EQUIVALENCE_UNITS),$(LP_EQUIVALENCE)/$(unit)/free.yaml $(LP_EQUIVALENCE)/$(unit)/held.yaml)

lp_rtl_equivalence: $(LP_EQUIVALENCE_JOBS)
	status=0; for job in $^; do \
	    $(lp_equivalence_run); \
	    test "$$(cat $${job%.yaml}.rc)" -eq 0 || status=1; \
	done; exit $$status

# Passes only when the checker finds the difference (exit 1), not when it gives no answer. With
# test_mode held at 0 the entry's gate opens only on its own write, so that job is expected to pass.
lp_rtl_equivalence_broken: $(LP_BROKEN)/free.yaml $(LP_BROKEN)/held.yaml
	for job in $^; do $(lp_equivalence_run); done
	test "$$(cat $(LP_BROKEN)/free.rc)" -eq 1
