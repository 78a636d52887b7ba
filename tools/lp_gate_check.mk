# LOW-POWER GATE CHECK
# Release 1.1's bench on the low-power RTL, with power/gate_check.sv bound into the FIFO,
# predictor and packer. Each run is short, so the simulator gets one thread and the runs go
# side by side.
LP_GATE_SIMULATE = poppy sim --seed 1 --threads 1 --build-threads 1
LP_GATE_MODELS = sim/cells/ICGx2_ASAP7_75t_SL.sv sim/fakeram7_128x64.sv sim/fakeregfile_32x46.sv
LP_GATE_JOBS ?= 4

.PHONY: lp_gate_check

lp_gate_check: $(LP)/design.json
	python3 scripts/lp_gate_check.py --design $(LP)/design.json --out $(LP)/gate_check \
	    --simulator "$(LP_GATE_SIMULATE)" --models $(LP_GATE_MODELS) -j $(LP_GATE_JOBS)
