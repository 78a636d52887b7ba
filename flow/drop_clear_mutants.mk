# RELEASE 1.2 MUTANTS
# Hand-made mutants of the DROP_COUNT clear, each built beside the patched copy with its own design
# file and run through the sign-off bench, which must fail on every one of them.
.PHONY: drop_clear_mutants

drop_clear_mutants: $(DROP_CLEAR)/design.json scripts/drop_clear_mutants.py
	python3 scripts/drop_clear_mutants.py --sources $(DROP_CLEAR_SOURCES) --design $(DROP_CLEAR)/design.json \
	    --out $(DROP_CLEAR)/mutants -j $(CORES)
