# SPARE CELLS
# The routed layout's spare cells against the spare stage's: groups and mix, reach, ties, open
# outputs, flop clocks, scan enables and chains, and places. The table of spare cells goes with
# the hand-off.
SPARES_ROUTED_DEF ?= $(BUILD)/10_eco.def
SPARES_CHECK = python3 scripts/check_spares.py --settings $(FLOW_SETTINGS) --spares $(BUILD)/5_spares.def
SPARES_BROKEN = $(BUILD)/checks/spares_broken

.PHONY: spares_check spares_check_broken

spares_check:
	$(SPARES_CHECK) --routed $(SPARES_ROUTED_DEF) --table $(BUILD)/reports/spare_cells.tsv

# Two bad copies of the routed layout: group g40 taken out with its connections, and input B of
# spare_g53_nand2x1_3 moved onto the tie net of g54. Run by hand: the check must fail on each, at
# the groups and at the ties.
spares_check_broken:
	@mkdir -p $(SPARES_BROKEN)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, removed = re.subn(r"^ *- spare_g40_\S+ \S+ \+.*\n", "", text, flags=re.M); \
	    text = re.sub(r" \( spare_g40_\S+ \S+ \)", "", text); \
	    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", text, count=1, flags=re.M); \
	    open(sys.argv[2], "w").write(text)' $(SPARES_ROUTED_DEF) $(SPARES_BROKEN)/group_removed.def
	sed -e 's/ ( spare_g53_nand2x1_3 B )//' -e 's/^\( *- spare_g54_tie_lo\) /\1 ( spare_g53_nand2x1_3 B ) /' \
	    $(SPARES_ROUTED_DEF) > $(SPARES_BROKEN)/input_moved.def
	@failed=0; \
	for copy in group_removed:groups input_moved:ties; do \
	    name=$${copy%:*}; check=$${copy#*:}; \
	    $(SPARES_CHECK) --routed $(SPARES_BROKEN)/$$name.def --table $(SPARES_BROKEN)/$$name.tsv > $(SPARES_BROKEN)/$$name.log 2>&1; \
	    status=$$?; \
	    cat $(SPARES_BROKEN)/$$name.log; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL spare $$check:" $(SPARES_BROKEN)/$$name.log; then \
	        echo "$$name: the spare check fails at the $$check, as it must"; \
	    else \
	        echo "$$name: the spare check does not fail at the $$check"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
