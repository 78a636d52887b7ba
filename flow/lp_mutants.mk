# LOW-POWER GATE MUTANTS
# Hand-made mutants of the register gate enables, each built beside the patched low-power copy
# with its own design file and run through the sign-off bench and the gate check. Two mutants
# run at once, each bench on four threads.
include tools/lp_gate_check.mk

.PHONY: lp_mutants

lp_mutants: $(LP)/design.json scripts/lp_mutants.py scripts/lp_gate_check.py power/gate_check.sv
	python3 scripts/lp_mutants.py --sources $(LP_SOURCES) --out $(LP)/mutants \
	    --simulator "$(LP_GATE_SIMULATE)" --models $(LP_GATE_MODELS) --parallel 2 --bench-jobs 4 --gate-jobs 4
