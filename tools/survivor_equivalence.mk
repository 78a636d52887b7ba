# SURVIVING CONTROL MUTANTS
# The two control mutants that the mutant run of releases 1.1.1 and 1.2.1 leaves alive, each
# checked against the unmodified unit of each part. The golden is the part's RTL as a reference,
# the candidate a copy with the mutant's text edit, synthesized with registers kept.
SURVIVORS ?= $(BUILD)/equivalence
SURVIVOR_THREADS ?= 4
SURVIVOR_BUDGET ?= 1500
SURVIVOR_PARTS = r111 r121
survivor_r111_TREE = $(R111_SOURCES)/rtl
survivor_r121_TREE = $(R121_SOURCES)/rtl
survivor_r111_PERIOD = 1250
survivor_r121_PERIOD = 1000

# MUTANTS AND BROKEN COPIES
# The builder mutant loads deepest from deepest_below on every edge outside reset instead of only
# in BUILD_LIMIT_CHECK. The lane mutant resets fetch_valid to 1.
survivor_builder_EDIT = -e '/^          deepest <= deepest_below;$$/d' \
    -e 's/^      case (build_state)$$/      deepest <= deepest_below;\n&/'
survivor_builder_CHECK = test "$$(grep -c 'deepest <= deepest_below;' $(1))" -eq 1 \
    && grep -B1 -x '      case (build_state)' $(1) | grep -qx '      deepest <= deepest_below;'
survivor_lane_EDIT = -e "s/fetch_valid <= 1'b0;/fetch_valid <= 1'b1;/"
survivor_lane_CHECK = test "$$(grep -c "fetch_valid <= 1'b1;" $(1))" -eq 1 && ! grep -q "fetch_valid <= 1'b0;" $(1)

# Without its load deepest keeps whatever it powered up with, so the length limit updates counts
# at the wrong depths. With fetch_valid held at 1 the fetch flops take the row words of idle
# cycles within a job, so the next west neighbour is the wrong one.
survivor_broken_builder_EDIT = -e '/^          deepest <= deepest_below;$$/d'
survivor_broken_builder_CHECK = ! grep -q 'deepest <= deepest_below;' $(1)
survivor_broken_lane_EDIT = -e "s/fetch_valid <= 1'b0;/fetch_valid <= 1'b1;/" \
    -e "s/fetch_valid <= value_valid;/fetch_valid <= 1'b1;/"
survivor_broken_lane_CHECK = test "$$(grep -c "fetch_valid <= 1'b1;" $(1))" -eq 2

# UNITS
# A unit is named KIND_PART or broken_KIND_PART. The builder is the same file in release 1.0 and
# both parts. The lane carries the predictor from its own reset, because a first value with x > 0
# would read a flop that only the mutant loaded. LANE is not read inside fpc_lane, so lane 1's
# instance is the module checked here.
SURVIVOR_LANE_RTL = fpc_lane.sv fpc_fp2fix.sv fpc_predictor.sv fpc_plane_ram.sv fpc_quantizer.sv \
    fpc_histogram.sv fpc_hist_ram.sv fpc_encoder.sv fpc_packer.sv fpc_clock_gate.sv

builder_TOP = fpc_code_builder
builder_RTL = fpc_code_builder.sv fpc_clock_gate.sv
builder_FILE = fpc_code_builder.sv
builder_MUTANT = builder

# The lane as it stands, every output compared on every cycle.
lane_TOP = fpc_lane
lane_RTL = $(SURVIVOR_LANE_RTL)
lane_FILE = fpc_predictor.sv
lane_MUTANT = lane

# The lane behind the word mask, and behind it with the histogram register file's own model in
# place of the macro, so that its address and data pins count only through the words they read
# and write.
masked_TOP = survivor_masked_lane
masked_SOURCES = formal/survivor_masked_lane.sv
masked_RTL = $(SURVIVOR_LANE_RTL)
masked_FILE = fpc_predictor.sv
masked_MUTANT = lane

modelled_TOP = survivor_masked_lane
modelled_SOURCES = formal/survivor_masked_lane.sv sim/fakeregfile_32x46.sv
modelled_RTL = $(SURVIVOR_LANE_RTL)
modelled_FILE = fpc_predictor.sv
modelled_MUTANT = lane
modelled_MODELS = fakeregfile_32x46

survivor_part = $(lastword $(subst _, ,$(1)))
survivor_base = $(word $(words $(wordlist 2,99,$(subst _, ,$(1)))),$(subst _, ,$(1)))
survivor_edit = survivor_$(if $(filter broken_%,$(1)),broken_)$($(call survivor_base,$(1))_MUTANT)
survivor_libraries = $(filter-out $(foreach model,$($(call survivor_base,$(1))_MODELS),%$(model).lib),$(EQCHECK_LIBRARIES))

.PHONY: survivor_equivalence survivor_equivalence_record survivor_equivalence_broken
.PRECIOUS: $(SURVIVORS)/%/in/reference.v $(SURVIVORS)/%/in/netlist.v $(SURVIVORS)/%/free.yaml \
    $(SURVIVORS)/cycle_%/miter.ys

# REFERENCES AND NETLISTS
SURVIVOR_INPUTS = $(R111)/design.json $(R121)/design.json formal/survivor_masked_lane.sv sim/fakeregfile_32x46.sv

$(SURVIVORS)/%/in/reference.v: $(SURVIVOR_INPUTS)
	@mkdir -p $(@D)
	gatesyn ref --top $($(call survivor_base,$*)_TOP) --threads $(SURVIVOR_THREADS) \
	    $(addprefix --lib ,$(call survivor_libraries,$*)) -o $(SURVIVORS)/$*/reference.v $($(call survivor_base,$*)_SOURCES) \
	    $(addprefix $(survivor_$(call survivor_part,$*)_TREE)/,$($(call survivor_base,$*)_RTL)) \
	    > $(SURVIVORS)/$*/reference.log 2>&1 || { tail -20 $(SURVIVORS)/$*/reference.log; exit 1; }
	cmp -s $(SURVIVORS)/$*/reference.v $@ && cmp -s $(SURVIVORS)/$*/reference.v.boxes $@.boxes \
	    || cp $(SURVIVORS)/$*/reference.v $(SURVIVORS)/$*/reference.v.boxes $(@D)/

# The lane parameter has to stay unread for the lane to stand for lane 1.
$(SURVIVORS)/%/in/netlist.v: $(SURVIVOR_INPUTS) tools/survivor_equivalence.mk
	rm -rf $(SURVIVORS)/$*/rtl $(SURVIVORS)/$*/in/stages
	mkdir -p $(SURVIVORS)/$*/rtl
	cp $(addprefix $(survivor_$(call survivor_part,$*)_TREE)/,$($(call survivor_base,$*)_RTL)) $(SURVIVORS)/$*/rtl/
	$(if $(filter fpc_lane.sv,$($(call survivor_base,$*)_RTL)),\
	    test "$$(grep -v '^ *//' $(SURVIVORS)/$*/rtl/fpc_lane.sv | grep -cw LANE)" -eq 1)
	sed -i $($(call survivor_edit,$*)_EDIT) $(SURVIVORS)/$*/rtl/$($(call survivor_base,$*)_FILE)
	$(call $(call survivor_edit,$*)_CHECK,$(SURVIVORS)/$*/rtl/$($(call survivor_base,$*)_FILE))
	diff $(survivor_$(call survivor_part,$*)_TREE)/$($(call survivor_base,$*)_FILE) \
	    $(SURVIVORS)/$*/rtl/$($(call survivor_base,$*)_FILE) > $(SURVIVORS)/$*/edit.diff; test $$? -eq 1
	gatesyn --top $($(call survivor_base,$*)_TOP) --threads $(SURVIVOR_THREADS) \
	    $(addprefix --lib ,$(call survivor_libraries,$*)) --same-polarity --registers keep \
	    --period $(survivor_$(call survivor_part,$*)_PERIOD) --stages $(SURVIVORS)/$*/in/stages -o $(SURVIVORS)/$*/synth.v \
	    $($(call survivor_base,$*)_SOURCES) $(addprefix $(SURVIVORS)/$*/rtl/,$($(call survivor_base,$*)_RTL)) \
	    > $(SURVIVORS)/$*/synth.log 2>&1 || { tail -20 $(SURVIVORS)/$*/synth.log; exit 1; }
	cmp -s $(SURVIVORS)/$*/synth.v $@ || cp $(SURVIVORS)/$*/synth.v $@

# JOBS
# The builder starts from one edge with rst high and the lanes from three, as the lane proofs of
# the second low-power RTL do. Registers that no reset sets are chosen after it. Only the builder
# takes the synthesis stages as hints.
survivor_reset = 'reset: {rst: 1}' 'reset_cycles: $(if $(filter builder,$(call survivor_base,$(1))),1,3)' \
    'unset_registers: chosen_after_reset'

# $(call survivor_job,unit,constants)
define survivor_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$($(call survivor_base,$(1))_TOP)'"; \
	  echo "verilog_design2_top: '$($(call survivor_base,$(1))_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(call survivor_libraries,$(1)),'$(library)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$(2)}"; \
	  printf '%s\n' $(call survivor_reset,$(1)); \
	  $(if $(filter builder,$(call survivor_base,$(1))),echo "hints: ['in/stages']";) \
	  echo "report_json: '$(basename $(@F))_report.json'"; \
	  echo "threads: $(SURVIVOR_THREADS)"; \
	  echo "budget_wall_s: $(SURVIVOR_BUDGET)"; } > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(SURVIVORS)/%/free.yaml: $(SURVIVORS)/%/in/reference.v $(SURVIVORS)/%/in/netlist.v tools/survivor_equivalence.mk
	$(call survivor_job,$*,)

# The checker keeps to its own budget, and the timeout only stops a run that overstays it. The exit
# code and seconds go beside the log. The netlist and job file are replaced only when their
# content changes, so a finished job is not run again until its inputs do.
$(SURVIVORS)/%/free.rc: $(SURVIVORS)/%/free.yaml $(SURVIVORS)/%/in/reference.v $(SURVIVORS)/%/in/netlist.v
	cd "$$(realpath $(@D))" && start=$$(date +%s) \
	    && { timeout $$(( $(SURVIVOR_BUDGET) + 120 )) eqcheck --config free.yaml > free.log 2>&1; echo $$? > free.rc; } \
	    && echo "$$(( $$(date +%s) - start )) s" > free.time

# $(call survivor_verdicts,jobs,expected exit code) prints each verdict and fails unless every job
# ended with the expected exit code.
survivor_verdicts = status=0; for rc in $(1); do dir=$$(dirname $$rc); \
        echo "$$dir: exit $$(cat $$rc) after $$(cat $$dir/free.time)"; \
        grep -h 'Verdict:' $$dir/free.log | sed 's/^.*Verdict:/  Verdict:/'; \
        grep -h 'Found difference for PO' $$dir/free.log | sed 's/^.*Found/  Found/'; \
        test "$$(cat $$rc)" -eq $(2) || status=1; \
    done; exit $$status

survivor_jobs = $(foreach part,$(SURVIVOR_PARTS),$(SURVIVORS)/$(1)_$(part)/free.rc)

# CYCLE MODELS OF THE BUILDER
# The checker gave no answer on the builder, so ABC's signal correspondence stands in, on a miter
# of both copies written as AIGER by Yosys. Both copies are read as cycle models, each gated
# register block taking its gate's enable on clk. The gate cell's latch is open while clk is low and
# so passes exactly the enable of the cycle before the edge, and this step is taken, not proved.
# Every register powers up at 0 in both copies, and scorr proves the register and signal pairs by
# induction over six cycles. The run passes only when the miter's output is then a constant 0,
# which the closing check reports as UNSATISFIABLE.
SURVIVOR_CYCLE_EDIT = -e 's/always_ff @(posedge gated_clk) begin/always_ff @(posedge clk) if (gate_enable || test_mode) begin/' \
    -e 's/always_ff @(posedge snapshot_clk) begin/always_ff @(posedge clk) if (snap_we[lane] || test_mode) begin/'
SURVIVOR_CYCLE_CHECK = ! grep -q 'posedge gated_clk\|posedge snapshot_clk' $(1) \
    && test "$$(grep -c 'posedge clk) if (gate_enable || test_mode) begin' $(1))" -eq 4 \
    && test "$$(grep -c 'posedge clk) if (snap_we\[lane\] || test_mode) begin' $(1))" -eq 1
SURVIVOR_CYCLE_FRAMES = 6

# $(call survivor_cycle_read,file,top,name)
survivor_cycle_read = read_slang $(CURDIR)/formal/survivor_gate_stub.sv $(1) --top $(2); prep -top $(2); flatten; \
    memory -nomap; memory_map; opt -fast; rename $(2) $(3); design -stash $(3)

$(SURVIVORS)/cycle_%/miter.ys: $(SURVIVORS)/%/in/netlist.v formal/survivor_gate_stub.sv tools/survivor_equivalence.mk
	@mkdir -p $(@D)
	sed $(SURVIVOR_CYCLE_EDIT) $(survivor_$(call survivor_part,$*)_TREE)/fpc_code_builder.sv > $(@D)/golden.new
	sed $(SURVIVOR_CYCLE_EDIT) -e 's/^module fpc_code_builder /module survivor_candidate_builder /' \
	    $(SURVIVORS)/$*/rtl/fpc_code_builder.sv > $(@D)/candidate.new
	$(call SURVIVOR_CYCLE_CHECK,$(@D)/golden.new) && $(call SURVIVOR_CYCLE_CHECK,$(@D)/candidate.new)
	for copy in golden candidate; do cmp -s $(@D)/$$copy.new $(@D)/$$copy.sv && rm $(@D)/$$copy.new \
	    || mv $(@D)/$$copy.new $(@D)/$$copy.sv; done
	{ echo "$(call survivor_cycle_read,golden.sv,fpc_code_builder,gold)"; \
	  echo "$(call survivor_cycle_read,candidate.sv,survivor_candidate_builder,gate)"; \
	  echo "design -copy-from gold -as gold gold; design -copy-from gate -as gate gate"; \
	  echo "miter -equiv -flatten -ignore_gold_x gold gate miter; hierarchy -top miter; async2sync"; \
	  echo "setundef -undriven -anyseq; opt -fast; techmap; opt -fast; setundef -init -zero"; \
	  echo "dffunmap; aigmap; opt_clean; stat; write_aiger -zinit -map miter.aim miter.aig"; } > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SURVIVORS)/cycle_%/golden.sv $(SURVIVORS)/cycle_%/candidate.sv: $(SURVIVORS)/cycle_%/miter.ys ;

# ABC has no budget of its own, so the timeout is the run's budget.
$(SURVIVORS)/cycle_%/miter.rc: $(SURVIVORS)/cycle_%/miter.ys $(SURVIVORS)/cycle_%/golden.sv $(SURVIVORS)/cycle_%/candidate.sv
	cd $(@D) && start=$$(date +%s) \
	    && yosys -q -l miter.log miter.ys > /dev/null 2>&1 \
	    && { timeout $(SURVIVOR_BUDGET) yosys-abc \
	        -c 'read_aiger miter.aig; print_stats; strash; scorr -F $(SURVIVOR_CYCLE_FRAMES) -v; print_stats; dprove -v' \
	        > abc.log 2>&1; echo $$? > miter.rc; } \
	    && echo "$$(( $$(date +%s) - start )) s" > miter.time

# $(call survivor_cycle_verdicts,results,proved or unproved) prints the end of each run and fails
# unless every run ended as asked.
survivor_cycle_verdicts = status=0; for rc in $(1); do dir=$$(dirname $$rc); \
        echo "$$dir: exit $$(cat $$rc) after $$(cat $$dir/miter.time)"; \
        grep -h 'RBeg =' $$dir/abc.log | sed 's/^/  /'; tail -2 $$dir/abc.log | sed 's/^/  /'; \
        if grep -q '^UNSATISFIABLE' $$dir/abc.log; then verdict=proved; else verdict=unproved; fi; \
        test $$verdict = $(2) || status=1; \
    done; exit $$status

survivor_cycle_runs = $(foreach part,$(SURVIVOR_PARTS),$(SURVIVORS)/cycle_$(1)_$(part)/miter.rc)

# TARGETS
# Passes only when every proof that stands for a survivor ends equivalent.
survivor_equivalence: $(call survivor_cycle_runs,builder) $(call survivor_jobs,modelled)
	$(call survivor_cycle_verdicts,$(call survivor_cycle_runs,builder),proved)
	$(call survivor_verdicts,$(call survivor_jobs,modelled),0)

# The checker's own jobs on the builder and on the bare and masked lanes, kept as the record of
# where it failed. Passes only when each ends as it did when first run: no answer on the builder
# and a difference on either lane.
survivor_equivalence_record: $(call survivor_jobs,builder) $(call survivor_jobs,lane) $(call survivor_jobs,masked)
	$(call survivor_verdicts,$(call survivor_jobs,builder),2)
	$(call survivor_verdicts,$(call survivor_jobs,lane) $(call survivor_jobs,masked),1)

# Passes only when the checker finds the difference (exit 1) on every broken lane and the cycle
# models of every broken builder are left unproved. A builder difference shows at its ports only
# after a whole build, over 400 cycles from the reset, so no trace of it is asked for.
survivor_equivalence_broken: $(call survivor_cycle_runs,broken_builder) $(call survivor_jobs,broken_modelled)
	$(call survivor_cycle_verdicts,$(call survivor_cycle_runs,broken_builder),unproved)
	$(call survivor_verdicts,$(call survivor_jobs,broken_modelled),1)
