# SECOND LOW-POWER GATE CHECK
# Release 1.1's bench on the second low-power RTL, with the gate check bound into the lanes and the
# port units, each run once as it is and once with test_mode held high. The simulator and models
# are the first gate check's.
LP2_GATE_CHECKERS = power/gate_checker.sv power/lp2_gate_check.sv
LP2_GATE_OPTIONS = --checkers $(LP2_GATE_CHECKERS) --summaries 12 --test-mode --opened any

.PHONY: lp2_gate_check

lp2_gate_check: $(LP2)/design.json
	python3 scripts/lp_gate_check.py --design $(LP2)/design.json --out $(LP2)/gate_check \
	    --simulator "$(LP_GATE_SIMULATE)" --models $(LP_GATE_MODELS) -j $(LP_GATE_JOBS) $(LP2_GATE_OPTIONS)
