# RELEASE 1.1.1 GATE CHECK
# The bench of release 1.1.1 with the gate check bound into the lanes and the port units, each run
# once as it is and once with test_mode held high, as for the second low-power layout. The output
# gate's check also opens at the edge that raises the core reset.
R111_GATE_CHECKERS = power/gate_checker.sv power/r111_gate_check.sv
R111_GATE_OPTIONS = --checkers $(R111_GATE_CHECKERS) --summaries 11 --test-mode --opened any

.PHONY: r111_gate_check

r111_gate_check: $(R111)/design.json
	python3 scripts/lp_gate_check.py --design $(R111)/design.json --out $(R111)/gate_check \
	    --simulator "$(LP_GATE_SIMULATE)" --models $(LP_GATE_MODELS) -j $(LP_GATE_JOBS) $(R111_GATE_OPTIONS)
