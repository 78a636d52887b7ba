# SECOND LOW-POWER GATE MUTANTS
# Hand-made mutants of the second low-power RTL's gate enables, each judged first by the gate check
# and then, if that passes, by the sign-off bench. Four mutants run at once, each on one thread.
include tools/lp2_gate_check.mk

.PHONY: lp2_mutants lp2_gate_structure

# The unmutated copy and every clock mutant are also synthesized, on the mutant's own thread, and
# judged by the clock structure check.
LP2_MUTANT_SYNTHESIS = make --no-print-directory -C $(CURDIR) FLOW_SETTINGS=$(LP2_SETTINGS) \
    SYNTHESIS_SCRIPT=tools/lp_synth.tcl synth

lp2_mutants: $(LP2)/design.json scripts/lp2_mutants.py scripts/lp_mutants.py scripts/lp_gate_check.py \
    scripts/gate_structure.py power/gate_checker.sv power/lp2_gate_check.sv
	python3 scripts/lp2_mutants.py --sources $(LP2_SOURCES) --out $(LP2)/mutants \
	    --simulator "$(LP_GATE_SIMULATE)" --models $(LP_GATE_MODELS) $(LP2_GATE_OPTIONS) --parallel 4 \
	    --synthesize "$(LP2_MUTANT_SYNTHESIS)" --synthesis-threads 1

# CLOCK STRUCTURE
# Every flop of a gated register group must hang from its own gate, and every fine gate from its
# lane gate.
lp2_gate_structure:
	python3 scripts/gate_structure.py $(LP2)/synth.v
