# RELEASE 1.1.1 RTL EQUIVALENCE
# The golden is release 1.1.1's RTL with its fine and port gates tied open, as a reference, and the
# candidate the unmodified release 1.1.1 RTL synthesized with registers kept. Every proof runs with
# test_mode free and again with test_mode held at 0.
R111_EQUIVALENCE ?= $(R111)/equivalence
R111_EQUIVALENCE_THREADS ?= 4
R111_EQUIVALENCE_UNITS ?= beat_pool axis_in axis_out packer predictor lane
R111_EQUIVALENCE_PERIOD = 1250
R111_EQUIVALENCE_LIBRARIES = $(foreach library,$(EQCHECK_LIBRARIES),--lib $(library))
R111_GOLDEN = $(R111_EQUIVALENCE)/golden

# UNCHANGED FILES
# Release 1.1.1 leaves these as the second low-power RTL has them, so the packer wrapper of the
# second low-power proofs still fits.
R111_SAME_RTL = fpc_clock_gate.sv fpc_code_builder.sv fpc_encoder.sv fpc_fp2fix.sv fpc_hist_ram.sv fpc_histogram.sv \
    fpc_packer.sv fpc_plane_ram.sv fpc_predictor.sv fpc_quantizer.sv fpc_sync.sv

# TIED GATES
# Each entry is a file and the number of its gates that the golden ties to 1'b1, so that the gate
# passes its parent clock on every edge: u_head_cg and u_skid_cg on clk, u_out_cg and u_spare_cg on
# clk, the pool's u_entry_cg and u_links_cg on the pool clock, the packer's u_entry_cg and the
# predictor's two u_word_cg loops on the lane clock. Every register behind them keeps its own load
# enable.
R111_TIED = fpc_axis_in.sv:2 fpc_axis_out.sv:2 fpc_beat_pool.sv:2 fpc_packer.sv:1 fpc_predictor.sv:2
R111_TIED_ENABLES = head_load|skid_load|out_load|spare_load|entry_write|link_any|first_write \|\| second_write|word_write

# Kept in both: u_lane_cg and the builder, snapshot and bank gates, which are older than the
# low-power RTL, and the pool's u_pool_cg, which does for the pool what the lane gate does for a
# lane. Tied open on its own, the pool gate changes the pool's outputs, and the checker found value
# to differ. While the gate is shut, value_index and the fed flags hold, which is safe only because
# a lane pops only while value_valid is high and drops beat_wanted just after a push.

# UNITS
# A pointer can pass entry 21 only from a power-up state, and the golden reads x there, so the
# pool job lets an x of the golden stand for any value, as a proof against the RTL does. The
# checker gives up on the pool without a relation between the registers, also from a reset, so
# these jobs end undecided and fail the target.
r111_beat_pool_TOP = fpc_beat_pool
r111_beat_pool_RTL = fpc_beat_pool.sv fpc_clock_gate.sv
r111_beat_pool_CLOCKS = clk
r111_beat_pool_X = dont_care
r111_beat_pool_BUDGET = 600

r111_axis_in_TOP = r111_axis_in_check
r111_axis_in_SOURCES = formal/r111_axis_in_check.sv
r111_axis_in_RTL = fpc_axis_in.sv fpc_clock_gate.sv
r111_axis_in_CLOCKS = clk
r111_axis_in_RESET = 'reset: {rst: 1}' 'reset_cycles: 1'
r111_axis_in_BUDGET = 120

# The golden's output register loads on every free cycle, zero when no word comes, and the
# candidate's only when a word comes or leaves, so the data pins agree only from a reset on.
r111_axis_out_TOP = fpc_axis_out
r111_axis_out_RTL = fpc_axis_out.sv fpc_clock_gate.sv
r111_axis_out_CLOCKS = clk
r111_axis_out_RESET = 'reset: {rst: 1}' 'reset_cycles: 1'
r111_axis_out_BUDGET = 120

r111_packer_TOP = lp2_packer_check
r111_packer_SOURCES = formal/lp2_packer_check.sv
r111_packer_RTL = fpc_packer.sv fpc_clock_gate.sv
r111_packer_CLOCKS = free_clk
r111_packer_BUDGET = 180

# Behind a copy of the lane gate the plane SRAM's clock pin is compared through the two lane gate
# latches, which the checker did not pair beside the tied word gates, so the predictor is proved
# on its own clock.
r111_predictor_TOP = fpc_predictor
r111_predictor_RTL = fpc_predictor.sv fpc_plane_ram.sv fpc_clock_gate.sv
r111_predictor_CLOCKS = clk
r111_predictor_BUDGET = 120

r111_lane_TOP = fpc_lane
r111_lane_RTL = fpc_lane.sv fpc_fp2fix.sv fpc_predictor.sv fpc_plane_ram.sv fpc_quantizer.sv fpc_histogram.sv \
    fpc_hist_ram.sv fpc_encoder.sv fpc_packer.sv fpc_clock_gate.sv
r111_lane_CLOCKS = clk
r111_lane_RESET = 'reset: {rst: 1}' 'reset_cycles: 3' 'unset_registers: chosen_after_reset'
r111_lane_HINTS = none
r111_lane_BUDGET = 1500

# Both trees are read with LOW_POWER defined, which only the packer wrapper looks at.
r111_read_flags = -D LOW_POWER $(r111_$(1)_SOURCES) $(addprefix $(2)/,$(r111_$(1)_RTL))

.PHONY: r111_rtl_equivalence r111_rtl_equivalence_broken
.PRECIOUS: $(R111_EQUIVALENCE)/%/in/reference.v $(R111_EQUIVALENCE)/%/in/netlist.v \
    $(R111_EQUIVALENCE)/broken_%/in/netlist.v

# GOLDEN TREE
# The copy must differ from release 1.1.1's tree in exactly the tied enables.
$(R111_GOLDEN)/tied: $(R111)/design.json $(LP2)/design.json tools/r111_equivalence.mk
	$(foreach file,$(R111_SAME_RTL),cmp $(LP2_SOURCES)/rtl/$(file) $(R111_SOURCES)/rtl/$(file) &&) true
	rm -rf $(R111_GOLDEN)
	mkdir -p $(R111_GOLDEN)
	cp -r $(R111_SOURCES)/rtl $(R111_GOLDEN)/
	sed -E -i "s/^( +\.enable +)\(($(R111_TIED_ENABLES))\),\$$/\1(1'b1),/" \
	    $(addprefix $(R111_GOLDEN)/rtl/,$(foreach entry,$(R111_TIED),$(firstword $(subst :, ,$(entry)))))
	total=0; for entry in $(R111_TIED); do file=$${entry%:*}; count=$${entry#*:}; \
	    found=$$(grep -c "^ *\.enable *(1'b1),\$$" $(R111_GOLDEN)/rtl/$$file); \
	    test "$$found" -eq "$$count" || { echo "$$file: $$found gates tied, $$count expected"; exit 1; }; \
	    total=$$(( total + count )); done; \
	    changed=$$(diff -r $(R111_SOURCES)/rtl $(R111_GOLDEN)/rtl | grep -c '^>'); \
	    test "$$changed" -eq "$$total" || { echo "$$changed lines changed, $$total expected"; exit 1; }
	touch $@

# REFERENCES AND NETLISTS
$(R111_EQUIVALENCE)/%/in/reference.v: $(R111_GOLDEN)/tied $(wildcard formal/lp2_*.sv formal/r111_*.sv)
	@mkdir -p $(@D)
	gatesyn ref --top $(r111_$*_TOP) --threads $(R111_EQUIVALENCE_THREADS) $(R111_EQUIVALENCE_LIBRARIES) -o $@ \
	    $(call r111_read_flags,$*,$(R111_GOLDEN)/rtl) > $(R111_EQUIVALENCE)/$*/reference.log 2>&1 \
	    || { tail -20 $(R111_EQUIVALENCE)/$*/reference.log; exit 1; }

# $(call r111_equivalence_netlist,unit,source folder,folder)
define r111_equivalence_netlist
	@mkdir -p $(3)/in
	rm -rf $(3)/in/stages
	gatesyn --top $(r111_$(1)_TOP) --threads $(R111_EQUIVALENCE_THREADS) $(R111_EQUIVALENCE_LIBRARIES) --same-polarity \
	    --registers keep --period $(R111_EQUIVALENCE_PERIOD) --stages $(3)/in/stages -o $(3)/in/netlist.v \
	    $(call r111_read_flags,$(1),$(2)) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
endef

$(R111_EQUIVALENCE)/%/in/netlist.v: $(R111)/design.json $(wildcard formal/lp2_*.sv formal/r111_*.sv) \
    tools/r111_equivalence.mk
	$(call r111_equivalence_netlist,$*,$(R111_SOURCES)/rtl,$(R111_EQUIVALENCE)/$*)

# JOBS
# $(call r111_equivalence_job,unit,constants)
define r111_equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(r111_$(1)_TOP)'"; \
	  echo "verilog_design2_top: '$(r111_$(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(EQCHECK_LIBRARIES),'$(library)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(or $(r111_$(1)_X),free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(r111_$(1)_CLOCKS),'$(clock)'))]"; \
	  echo "constants: {$(2)}"; \
	  $(if $(r111_$(1)_RESET),printf '%s\n' $(r111_$(1)_RESET);) \
	  $(if $(filter none,$(r111_$(1)_HINTS)),,echo "hints: ['in/stages']";) \
	  echo "report_json: '$(basename $(@F))_report.json'"; \
	  echo "threads: $(R111_EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(r111_$(1)_BUDGET)"; } > $@
endef

$(R111_EQUIVALENCE)/%/free.yaml: $(R111_EQUIVALENCE)/%/in/reference.v $(R111_EQUIVALENCE)/%/in/netlist.v \
    tools/r111_equivalence.mk
	$(call r111_equivalence_job,$*,)

$(R111_EQUIVALENCE)/%/held.yaml: $(R111_EQUIVALENCE)/%/in/reference.v $(R111_EQUIVALENCE)/%/in/netlist.v \
    tools/r111_equivalence.mk
	$(call r111_equivalence_job,$*,test_mode: 0)

# Runs the job file named by the shell variable job, in its real folder; the exit code and seconds
# go beside its log. The timeout only stops a run that overstays the checker's own budget.
r111_equivalence_run = base=$${job%.yaml}; name=$$(basename $$base); budget=$$(sed -n 's/^budget_wall_s: //p' $$job); \
    (cd "$$(realpath $$(dirname $$job))" && start=$$(date +%s) \
        && { timeout $$(( budget + 120 )) eqcheck --config $$name.yaml > $$name.log 2>&1; echo $$? > $$name.rc; } \
        && echo "$$(( $$(date +%s) - start )) s" > $$name.time); \
    echo "$$job: exit $$(cat $$base.rc) after $$(cat $$base.time)"; \
    grep -h 'Verdict:' $$base.log | sed 's/^.*Verdict:/  Verdict:/'

# $(call r111_equivalence_runs,expected exit code) runs every job named as a prerequisite.
r111_equivalence_runs = status=0; for job in $^; do \
    $(r111_equivalence_run); \
    test "$$(cat $${job%.yaml}.rc)" -eq $(1) || status=1; \
    done; exit $$status

R111_EQUIVALENCE_JOBS = $(foreach unit,$(R111_EQUIVALENCE_UNITS),$(R111_EQUIVALENCE)/$(unit)/free.yaml \
    $(R111_EQUIVALENCE)/$(unit)/held.yaml)

r111_rtl_equivalence: $(R111_EQUIVALENCE_JOBS)
	$(call r111_equivalence_runs,0)

# BROKEN COPY
# The previous plane row words load without sum_valid, so a word takes sum_top on an idle cycle
# whose stale sum_x names it, and a later read of that word gets the stale value. Gate and load
# enable share the wire, so the difference shows with test_mode held at 0.
r111_broken_word_TOP = $(r111_predictor_TOP)
r111_broken_word_SOURCES = $(r111_predictor_SOURCES)
r111_broken_word_RTL = $(r111_predictor_RTL)
r111_broken_word_CLOCKS = $(r111_predictor_CLOCKS)
r111_broken_word_BUDGET = $(r111_predictor_BUDGET)
r111_broken_word_EDIT = 's/assign word_write = sum_valid \&\& sum_x == /assign word_write = sum_x == /'
r111_broken_word_FILE = fpc_predictor.sv
r111_broken_word_MARK = 'assign word_write = sum_x == '

R111_BROKEN_UNITS = broken_word

$(R111_EQUIVALENCE)/broken_%/in/netlist.v: $(R111)/design.json $(wildcard formal/lp2_*.sv formal/r111_*.sv) \
    tools/r111_equivalence.mk
	rm -rf $(R111_EQUIVALENCE)/broken_$*/rtl
	mkdir -p $(R111_EQUIVALENCE)/broken_$*/rtl
	cp $(addprefix $(R111_SOURCES)/rtl/,$(r111_broken_$*_RTL)) $(R111_EQUIVALENCE)/broken_$*/rtl/
	sed -i $(r111_broken_$*_EDIT) $(R111_EQUIVALENCE)/broken_$*/rtl/$(r111_broken_$*_FILE)
	test "$$(grep -cF $(r111_broken_$*_MARK) $(R111_EQUIVALENCE)/broken_$*/rtl/$(r111_broken_$*_FILE))" -eq 1
	$(call r111_equivalence_netlist,broken_$*,$(R111_EQUIVALENCE)/broken_$*/rtl,$(R111_EQUIVALENCE)/broken_$*)

$(R111_EQUIVALENCE)/broken_word/in/reference.v: $(R111_EQUIVALENCE)/predictor/in/reference.v
	@mkdir -p $(@D)
	cp $< $<.boxes $(@D)/

R111_BROKEN_JOBS = $(foreach unit,$(R111_BROKEN_UNITS),$(R111_EQUIVALENCE)/$(unit)/free.yaml \
    $(R111_EQUIVALENCE)/$(unit)/held.yaml)

# Passes only when the checker finds the difference (exit 1) in every job, not when it gives no
# answer.
r111_rtl_equivalence_broken: $(R111_BROKEN_JOBS)
	$(call r111_equivalence_runs,1)
