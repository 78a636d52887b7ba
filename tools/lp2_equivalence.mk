# SECOND LOW-POWER RTL EQUIVALENCE
# The golden is release 1.1's RTL as a reference, the candidate the second low-power RTL
# synthesized with registers kept. Every proof runs with test_mode free and again with test_mode
# held at 0, and formal/README.md gives the argument that carries the proofs up to the top.
LP2_EQUIVALENCE ?= $(LP2)/equivalence
LP2_EQUIVALENCE_THREADS ?= 4
LP2_EQUIVALENCE_UNITS = lane_fifo predictor packer lane mask_golden mask_candidate axis_in axis_out top
LP2_EQUIVALENCE_PERIOD = 1250

# UNITS
# Each unit names its wrapper, the RTL files it reads from either tree, its clocks, the reset that
# starts the proof, its black boxes, whether it takes the synthesis stages as hints and its time
# limit in seconds. The golden reads release 1.1's tree and the candidate the second low-power
# tree with LOW_POWER defined, unless the unit says otherwise.
lp2_lane_fifo_TOP = lp2_lane_fifo_check
lp2_lane_fifo_SOURCES = formal/lp2_lane_fifo_check.sv
lp2_lane_fifo_RTL = fpc_lane_fifo.sv fpc_clock_gate.sv
lp2_lane_fifo_CLOCKS = free_clk
lp2_lane_fifo_BUDGET = 60

lp2_predictor_TOP = lp2_predictor_check
lp2_predictor_SOURCES = formal/lp2_predictor_check.sv
lp2_predictor_RTL = fpc_predictor.sv fpc_plane_ram.sv fpc_clock_gate.sv
lp2_predictor_CLOCKS = free_clk
lp2_predictor_BUDGET = 60

lp2_packer_TOP = lp2_packer_check
lp2_packer_SOURCES = formal/lp2_packer_check.sv
lp2_packer_RTL = fpc_packer.sv fpc_clock_gate.sv
lp2_packer_CLOCKS = free_clk
lp2_packer_BUDGET = 90

LP2_LANE_RTL = fpc_lane.sv fpc_lane_fifo.sv fpc_fp2fix.sv fpc_predictor.sv fpc_plane_ram.sv fpc_quantizer.sv \
    fpc_histogram.sv fpc_hist_ram.sv fpc_encoder.sv fpc_packer.sv fpc_clock_gate.sv
LP2_LANE_RESET = 'reset: {rst: 1}' 'reset_cycles: 3' 'unset_registers: chosen_after_reset'

# The synthesis stages lead from the low-power lane to its netlist, and on the lane the checker
# spent about 25 s on them before it searched without them, so the lane jobs go without hints.
lp2_lane_TOP = fpc_lane
lp2_lane_RTL = $(LP2_LANE_RTL)
lp2_lane_CLOCKS = clk
lp2_lane_RESET = $(LP2_LANE_RESET)
lp2_lane_HINTS = none
lp2_lane_BUDGET = 360

# Release 1.1's lane against itself behind the mask, once with the mask in the golden and once
# in the candidate, both from release 1.1's tree. With the lane proof these carry the second
# low-power lane over to release 1.1's masked lane, which the direct proof below shows too.
lp2_mask_golden_TOP = lp2_masked_lane
lp2_mask_golden_SOURCES = formal/lp2_masked_lane.sv
lp2_mask_golden_RTL = $(LP2_LANE_RTL)
lp2_mask_golden_GOLDEN_DEFINES = LP2_PUSH_MASK
lp2_mask_golden_CANDIDATE_TREE = $(OUTLIERS_SOURCES)/rtl
lp2_mask_golden_CLOCKS = clk
lp2_mask_golden_RESET = $(LP2_LANE_RESET)
lp2_mask_golden_BUDGET = 60

lp2_mask_candidate_TOP = lp2_masked_lane
lp2_mask_candidate_SOURCES = formal/lp2_masked_lane.sv
lp2_mask_candidate_RTL = $(LP2_LANE_RTL)
lp2_mask_candidate_CANDIDATE_TREE = $(OUTLIERS_SOURCES)/rtl
lp2_mask_candidate_CANDIDATE_DEFINES = LP2_PUSH_MASK
lp2_mask_candidate_CLOCKS = clk
lp2_mask_candidate_RESET = $(LP2_LANE_RESET)
lp2_mask_candidate_BUDGET = 60

# The second low-power lane with any push data against release 1.1's masked lane, outside the
# main job because it takes as long as the lane proof.
lp2_masked_lane_TOP = lp2_masked_lane
lp2_masked_lane_SOURCES = formal/lp2_masked_lane.sv
lp2_masked_lane_RTL = $(LP2_LANE_RTL)
lp2_masked_lane_GOLDEN_DEFINES = LP2_PUSH_MASK
lp2_masked_lane_CLOCKS = clk
lp2_masked_lane_RESET = $(LP2_LANE_RESET)
lp2_masked_lane_HINTS = none
lp2_masked_lane_BUDGET = 360

lp2_axis_in_TOP = lp2_axis_in_check
lp2_axis_in_SOURCES = formal/lp2_axis_in_check.sv
lp2_axis_in_RTL = fpc_axis_in.sv fpc_clock_gate.sv
lp2_axis_in_CLOCKS = clk
lp2_axis_in_RESET = 'reset: {rst: 1}' 'reset_cycles: 1'
lp2_axis_in_BUDGET = 60

lp2_axis_out_TOP = lp2_axis_out_check
lp2_axis_out_SOURCES = formal/lp2_axis_out_check.sv
lp2_axis_out_RTL = fpc_axis_out.sv fpc_clock_gate.sv
lp2_axis_out_CLOCKS = clk
lp2_axis_out_RESET = 'reset: {rst: 1}' 'reset_cycles: 1'
lp2_axis_out_BUDGET = 60

# The top reads the stand-ins of formal/lp2_top_boxes.sv in place of the lanes and stream units.
# The code builder and its clock gate are the same files in both trees, which the reference step
# checks.
lp2_top_TOP = pershore_fpc
lp2_top_SOURCES = formal/lp2_top_boxes.sv
lp2_top_RTL = pershore_fpc.sv fpc_reset_sync.sv fpc_regs.sv fpc_sync.sv fpc_code_builder.sv fpc_clock_gate.sv
lp2_top_BOXES = lp2_lane_box lp2_axis_in_box lp2_axis_out_box fpc_code_builder
lp2_top_FLAGS = --boxes-by-parameters
lp2_top_CLOCKS = clk reg_clk
lp2_top_JOB = 'control_rule: off'
lp2_top_BUDGET = 60

LP2_EQUIVALENCE_LIBRARIES = $(foreach library,$(EQCHECK_LIBRARIES),--lib $(library))
lp2_golden_tree = $(OUTLIERS_SOURCES)/rtl
lp2_candidate_tree = $(or $(lp2_$(1)_CANDIDATE_TREE),$(LP2_SOURCES)/rtl)
lp2_candidate_defines = $(if $(lp2_$(1)_CANDIDATE_TREE),$(lp2_$(1)_CANDIDATE_DEFINES),LOW_POWER)
lp2_read_flags = $(addprefix -D ,$(2)) $(addprefix --blackbox ,$(lp2_$(1)_BOXES)) $(lp2_$(1)_FLAGS) $(lp2_$(1)_SOURCES) \
    $(addprefix $(3)/,$(lp2_$(1)_RTL))

# The gated words take the names of release 1.1's arrays, so the checker pairs them by name.
LP2_EQUIVALENCE_NAMES = -e 's/u_predictor\.g_row_(current|top)\[([0-9]+)\]\.word\[/u_predictor.row_\1[\2][/g' \
    -e 's/u_fifo\.g_entry\[([0-9]+)\]\.beat\[/u_fifo.beats[\1][/g' \
    -e 's/u_packer\.g_entry\[([0-9]+)\]\.entry_data\[/u_packer.fifo_data[\1][/g' \
    -e 's/u_packer\.g_entry\[([0-9]+)\]\.entry_last\$$/u_packer.fifo_last[\1]$$/g'

.PHONY: lp2_rtl_equivalence lp2_rtl_equivalence_broken lp2_masked_lane_equivalence
.PRECIOUS: $(LP2_EQUIVALENCE)/%/in/reference.v $(LP2_EQUIVALENCE)/%/in/netlist.v \
    $(LP2_EQUIVALENCE)/broken_%/in/netlist.v

# REFERENCES AND NETLISTS
$(LP2_EQUIVALENCE)/%/in/reference.v: $(OUTLIERS)/design.json $(LP2)/design.json $(wildcard formal/lp2_*.sv)
	@mkdir -p $(@D)
	$(if $(filter fpc_code_builder,$(lp2_$*_BOXES)),$(foreach file,fpc_code_builder.sv fpc_clock_gate.sv,\
	    cmp $(OUTLIERS_SOURCES)/rtl/$(file) $(LP2_SOURCES)/rtl/$(file) &&) true)
	gatesyn ref --top $(lp2_$*_TOP) --threads $(LP2_EQUIVALENCE_THREADS) $(LP2_EQUIVALENCE_LIBRARIES) -o $@ \
	    $(call lp2_read_flags,$*,$(lp2_$*_GOLDEN_DEFINES),$(lp2_golden_tree)) > $(LP2_EQUIVALENCE)/$*/reference.log 2>&1 \
	    || { tail -20 $(LP2_EQUIVALENCE)/$*/reference.log; exit 1; }

# $(call lp2_equivalence_netlist,unit,source folder,folder)
define lp2_equivalence_netlist
	@mkdir -p $(3)/in
	rm -rf $(3)/in/stages
	gatesyn --top $(lp2_$(1)_TOP) --threads $(LP2_EQUIVALENCE_THREADS) $(LP2_EQUIVALENCE_LIBRARIES) --same-polarity \
	    --registers keep --period $(LP2_EQUIVALENCE_PERIOD) --stages $(3)/in/stages -o $(3)/synth.v \
	    $(call lp2_read_flags,$(1),$(call lp2_candidate_defines,$(1)),$(2)) > $(3)/synth.log 2>&1 \
	    || { tail -20 $(3)/synth.log; exit 1; }
	sed -E $(LP2_EQUIVALENCE_NAMES) $(3)/synth.v > $(3)/in/netlist.v
endef

$(LP2_EQUIVALENCE)/%/in/netlist.v: $(OUTLIERS)/design.json $(LP2)/design.json $(wildcard formal/lp2_*.sv)
	$(call lp2_equivalence_netlist,$*,$(call lp2_candidate_tree,$*),$(LP2_EQUIVALENCE)/$*)

# JOBS
# $(call lp2_equivalence_job,unit,constants)
define lp2_equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(lp2_$(1)_TOP)'"; \
	  echo "verilog_design2_top: '$(lp2_$(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(EQCHECK_LIBRARIES),'$(library)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(lp2_$(1)_CLOCKS),'$(clock)'))]"; \
	  echo "constants: {$(2)}"; \
	  $(if $(lp2_$(1)_RESET)$(lp2_$(1)_JOB),printf '%s\n' $(lp2_$(1)_RESET) $(lp2_$(1)_JOB);) \
	  $(if $(filter none,$(lp2_$(1)_HINTS)),,echo "hints: ['in/stages']";) \
	  echo "report_json: '$(basename $(@F))_report.json'"; \
	  echo "threads: $(LP2_EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(lp2_$(1)_BUDGET)"; } > $@
endef

$(LP2_EQUIVALENCE)/%/free.yaml: $(LP2_EQUIVALENCE)/%/in/reference.v $(LP2_EQUIVALENCE)/%/in/netlist.v tools/lp2_equivalence.mk
	$(call lp2_equivalence_job,$*,)

$(LP2_EQUIVALENCE)/%/held.yaml: $(LP2_EQUIVALENCE)/%/in/reference.v $(LP2_EQUIVALENCE)/%/in/netlist.v tools/lp2_equivalence.mk
	$(call lp2_equivalence_job,$*,test_mode: 0)

# Runs the job file named by the shell variable job; the exit code and seconds go beside its log.
# The checker keeps to its own budget, and the timeout only stops a run that overstays it.
lp2_equivalence_run = base=$${job%.yaml}; name=$$(basename $$base); budget=$$(sed -n 's/^budget_wall_s: //p' $$job); \
    (cd "$$(realpath $$(dirname $$job))" && start=$$(date +%s) \
        && { timeout $$(( budget + 120 )) eqcheck --config $$name.yaml > $$name.log 2>&1; echo $$? > $$name.rc; } \
        && echo "$$(( $$(date +%s) - start )) s" > $$name.time); \
    echo "$$job: exit $$(cat $$base.rc) after $$(cat $$base.time)"; \
    grep -h 'Verdict:' $$base.log | sed 's/^.*Verdict:/  Verdict:/'

# $(call lp2_equivalence_runs,expected exit code) runs every job named as a prerequisite.
lp2_equivalence_runs = status=0; for job in $^; do \
    $(lp2_equivalence_run); \
    test "$$(cat $${job%.yaml}.rc)" -eq $(1) || status=1; \
    done; exit $$status

LP2_EQUIVALENCE_JOBS = $(foreach unit,$(LP2_EQUIVALENCE_UNITS),$(LP2_EQUIVALENCE)/$(unit)/free.yaml \
    $(LP2_EQUIVALENCE)/$(unit)/held.yaml)

lp2_rtl_equivalence: $(LP2_EQUIVALENCE_JOBS)
	$(call lp2_equivalence_runs,0)

lp2_masked_lane_equivalence: $(LP2_EQUIVALENCE)/masked_lane/free.yaml $(LP2_EQUIVALENCE)/masked_lane/held.yaml
	$(call lp2_equivalence_runs,0)

# BROKEN COPIES
# The output data gate without the core reset leaves the data registers alone through a reset
# that finds the gate shut, so the data pins can read a word while m_axis_tvalid is low. The head
# gate without skid_valid leaves the head stale when it takes the beat from the skid register.
lp2_broken_out_TOP = $(lp2_axis_out_TOP)
lp2_broken_out_SOURCES = $(lp2_axis_out_SOURCES)
lp2_broken_out_RTL = $(lp2_axis_out_RTL)
lp2_broken_out_CLOCKS = $(lp2_axis_out_CLOCKS)
lp2_broken_out_RESET = $(lp2_axis_out_RESET)
lp2_broken_out_BUDGET = $(lp2_axis_out_BUDGET)
lp2_broken_out_EDIT = 's/assign out_load = rst || (out_free/assign out_load = (out_free/'
lp2_broken_out_FILE = fpc_axis_out.sv
lp2_broken_out_MARK = 'assign out_load = (out_free'

lp2_broken_head_TOP = $(lp2_axis_in_TOP)
lp2_broken_head_SOURCES = $(lp2_axis_in_SOURCES)
lp2_broken_head_RTL = $(lp2_axis_in_RTL)
lp2_broken_head_CLOCKS = $(lp2_axis_in_CLOCKS)
lp2_broken_head_RESET = $(lp2_axis_in_RESET)
lp2_broken_head_BUDGET = $(lp2_axis_in_BUDGET)
lp2_broken_head_EDIT = 's/assign head_load = head_free \&\& (skid_valid || take);/assign head_load = head_free \&\& take;/'
lp2_broken_head_FILE = fpc_axis_in.sv
lp2_broken_head_MARK = 'assign head_load = head_free && take;'

LP2_BROKEN_UNITS = broken_out broken_head

$(LP2_EQUIVALENCE)/broken_%/in/netlist.v: $(LP2)/design.json $(wildcard formal/lp2_*.sv)
	rm -rf $(LP2_EQUIVALENCE)/broken_$*/rtl
	mkdir -p $(LP2_EQUIVALENCE)/broken_$*/rtl
	cp $(addprefix $(LP2_SOURCES)/rtl/,$(lp2_broken_$*_RTL)) $(LP2_EQUIVALENCE)/broken_$*/rtl/
	sed -i $(lp2_broken_$*_EDIT) $(LP2_EQUIVALENCE)/broken_$*/rtl/$(lp2_broken_$*_FILE)
	grep -qF $(lp2_broken_$*_MARK) $(LP2_EQUIVALENCE)/broken_$*/rtl/$(lp2_broken_$*_FILE)
	$(call lp2_equivalence_netlist,broken_$*,$(LP2_EQUIVALENCE)/broken_$*/rtl,$(LP2_EQUIVALENCE)/broken_$*)

$(LP2_EQUIVALENCE)/broken_out/in/reference.v: $(LP2_EQUIVALENCE)/axis_out/in/reference.v
	@mkdir -p $(@D)
	cp $< $<.boxes $(@D)/

$(LP2_EQUIVALENCE)/broken_head/in/reference.v: $(LP2_EQUIVALENCE)/axis_in/in/reference.v
	@mkdir -p $(@D)
	cp $< $<.boxes $(@D)/

LP2_BROKEN_JOBS = $(foreach unit,$(LP2_BROKEN_UNITS),$(LP2_EQUIVALENCE)/$(unit)/free.yaml \
    $(LP2_EQUIVALENCE)/$(unit)/held.yaml)

# Passes only when the checker finds the difference (exit 1) in every job, not when it gives no
# answer. Either broken gate differs with test_mode held at 0, which the free jobs include.
lp2_rtl_equivalence_broken: $(LP2_BROKEN_JOBS)
	$(call lp2_equivalence_runs,1)

# EQUIVALENT MUTANTS
# The two port gate mutants that the mutant run leaves as equivalent, each proved against the
# unmodified second low-power unit. The wrappers pass every output of the unit and the enables of
# both its data gates, so beat_data and every gate pulse are compared on every cycle after the
# reset edge. The copy is changed by the mutant script's own mutate_port, so the text matches that
# run.
LP2_EQUIVALENT_MUTANTS ?= $(LP2)/equivalent_mutants

lp2_unit_axis_in_TOP = lp2_axis_in_gates
lp2_unit_axis_in_SOURCES = formal/lp2_axis_in_gates.sv
lp2_unit_axis_in_RTL = $(lp2_axis_in_RTL)
lp2_unit_axis_in_FILE = fpc_axis_in.sv

lp2_unit_axis_out_TOP = lp2_axis_out_gates
lp2_unit_axis_out_SOURCES = formal/lp2_axis_out_gates.sv
lp2_unit_axis_out_RTL = $(lp2_axis_out_RTL)
lp2_unit_axis_out_FILE = fpc_axis_out.sv

# The skid gate without take opens on cycles where no beat comes, which only the gate enables
# show, and the output gate without m_axis_tvalid leaves the last word on the data pins after it
# leaves. Both differ with test_mode held at 0 and serve as the failing cases.
LP2_EQUIVALENT_MUTANT_NAMES = skid_no_valid out_no_spare
LP2_DIFFERENT_MUTANT_NAMES = skid_no_take out_no_valid
lp2_mutant_skid_no_valid_UNIT = axis_in
lp2_mutant_out_no_spare_UNIT = axis_out
lp2_mutant_skid_no_take_UNIT = axis_in
lp2_mutant_out_no_valid_UNIT = axis_out

$(foreach name,$(LP2_EQUIVALENT_MUTANT_NAMES) $(LP2_DIFFERENT_MUTANT_NAMES),\
    $(eval lp2_mutant_$(name)_TOP = $(lp2_unit_$(lp2_mutant_$(name)_UNIT)_TOP))\
    $(eval lp2_mutant_$(name)_SOURCES = $(lp2_unit_$(lp2_mutant_$(name)_UNIT)_SOURCES))\
    $(eval lp2_mutant_$(name)_RTL = $(lp2_unit_$(lp2_mutant_$(name)_UNIT)_RTL))\
    $(eval lp2_mutant_$(name)_CLOCKS = clk)\
    $(eval lp2_mutant_$(name)_RESET = 'reset: {rst: 1}' 'reset_cycles: 1')\
    $(eval lp2_mutant_$(name)_BUDGET = 60))

LP2_MUTATE = import sys; sys.path.insert(0, 'scripts'); import lp2_mutants as m, pathlib; \
    change = {name: (gate, kind, new) for name, gate, kind, _, new in m.MUTANTS}[sys.argv[1]]; \
    m.mutate_port(pathlib.Path(sys.argv[2]), *change)

.PRECIOUS: $(LP2_EQUIVALENT_MUTANTS)/%/in/reference.v $(LP2_EQUIVALENT_MUTANTS)/%/in/netlist.v

$(LP2_EQUIVALENT_MUTANTS)/%/in/reference.v: $(LP2)/design.json formal/lp2_axis_in_gates.sv formal/lp2_axis_out_gates.sv
	@mkdir -p $(@D)
	gatesyn ref --top $(lp2_mutant_$*_TOP) --threads $(LP2_EQUIVALENCE_THREADS) $(LP2_EQUIVALENCE_LIBRARIES) -o $@ \
	    $(call lp2_read_flags,mutant_$*,LOW_POWER,$(LP2_SOURCES)/rtl) > $(LP2_EQUIVALENT_MUTANTS)/$*/reference.log 2>&1 \
	    || { tail -20 $(LP2_EQUIVALENT_MUTANTS)/$*/reference.log; exit 1; }

$(LP2_EQUIVALENT_MUTANTS)/%/in/netlist.v: $(LP2)/design.json formal/lp2_axis_in_gates.sv formal/lp2_axis_out_gates.sv \
    scripts/lp2_mutants.py
	rm -rf $(LP2_EQUIVALENT_MUTANTS)/$*/rtl
	mkdir -p $(LP2_EQUIVALENT_MUTANTS)/$*/rtl
	cp $(addprefix $(LP2_SOURCES)/rtl/,$(lp2_mutant_$*_RTL)) $(LP2_EQUIVALENT_MUTANTS)/$*/rtl/
	python3 -c "$(LP2_MUTATE)" $* $(LP2_EQUIVALENT_MUTANTS)/$*
	! cmp -s $(LP2_SOURCES)/rtl/$(lp2_unit_$(lp2_mutant_$*_UNIT)_FILE) \
	    $(LP2_EQUIVALENT_MUTANTS)/$*/rtl/$(lp2_unit_$(lp2_mutant_$*_UNIT)_FILE)
	$(call lp2_equivalence_netlist,mutant_$*,$(LP2_EQUIVALENT_MUTANTS)/$*/rtl,$(LP2_EQUIVALENT_MUTANTS)/$*)

$(LP2_EQUIVALENT_MUTANTS)/%/free.yaml: $(LP2_EQUIVALENT_MUTANTS)/%/in/reference.v $(LP2_EQUIVALENT_MUTANTS)/%/in/netlist.v \
    tools/lp2_equivalence.mk
	$(call lp2_equivalence_job,mutant_$*,)

$(LP2_EQUIVALENT_MUTANTS)/%/held.yaml: $(LP2_EQUIVALENT_MUTANTS)/%/in/reference.v $(LP2_EQUIVALENT_MUTANTS)/%/in/netlist.v \
    tools/lp2_equivalence.mk
	$(call lp2_equivalence_job,mutant_$*,test_mode: 0)

lp2_equivalent_mutant_jobs = $(foreach name,$(1),$(LP2_EQUIVALENT_MUTANTS)/$(name)/free.yaml \
    $(LP2_EQUIVALENT_MUTANTS)/$(name)/held.yaml)

.PHONY: lp2_equivalent_mutants lp2_equivalent_mutants_broken

lp2_equivalent_mutants: $(call lp2_equivalent_mutant_jobs,$(LP2_EQUIVALENT_MUTANT_NAMES))
	$(call lp2_equivalence_runs,0)

# Passes only when the checker finds the difference (exit 1) in all four jobs.
lp2_equivalent_mutants_broken: $(call lp2_equivalent_mutant_jobs,$(LP2_DIFFERENT_MUTANT_NAMES))
	$(call lp2_equivalence_runs,1)
