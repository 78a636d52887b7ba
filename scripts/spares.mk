# SPARE CELLS
# The routed layout's spare cells against the spare stage's: groups and mix, reach, ties, open
# outputs, flop clocks, scan enables and chains, and places. The table of spare cells goes with
# the hand-off. After a metal-only patch, SPARES_PATCH names the ECO stage's patch table, which
# the check reads to tell the used spares from the unused.
SPARES_ROUTED_DEF ?= $(BUILD)/10_eco.def
SPARES_PATCH ?=
SPARES_TABLE ?= $(BUILD)/reports/spare_cells.tsv
SPARES_CHECK = python3 scripts/check_spares.py --settings $(FLOW_SETTINGS) --spares $(BUILD)/5_spares.def
SPARES_BROKEN = $(BUILD)/checks/spares_broken

.PHONY: spares_check spares_check_broken spares_check_patch_broken

spares_check:
	$(SPARES_CHECK) --routed $(SPARES_ROUTED_DEF) --table $(SPARES_TABLE)$(if $(SPARES_PATCH), --patch $(SPARES_PATCH))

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

# A bad copy of the patched layout: the first input of a used spare that the patch table takes off
# the tie net is put back on its group's tie net, so that spare carries a connection the table
# does not list. Run by hand with SPARES_PATCH set: the check must fail at the patch.
spares_check_patch_broken:
	@test -n "$(SPARES_PATCH)" || { echo "spares_check_patch_broken: SPARES_PATCH names no patch table"; exit 1; }
	@mkdir -p $(SPARES_BROKEN)
	python3 -c 'import re, sys; \
	    rows = [line.split("\t") for line in open(sys.argv[1]).read().splitlines()[1:]]; \
	    found = [(name, pin, "spare_" + name.split("_")[1] + "_tie_lo") for gate, kind, name, pin, net in rows \
	             if re.fullmatch(r"spare_g\d+_\w+", name) and pin not in ("Y", "QN", "H", "L") and not net.endswith("_tie_lo")]; \
	    found or sys.exit("no used spare in " + sys.argv[1] + " has an input off the tie net"); \
	    name, pin, tie = found[0]; \
	    text, taken = re.subn(rf" \( {name} {pin} \)", "", open(sys.argv[2]).read()); \
	    text, put = re.subn(rf"^( *- {tie}) ", rf"\1 ( {name} {pin} ) ", text, count=1, flags=re.M); \
	    taken == put == 1 or sys.exit(f"{name} {pin} is not on one net of " + sys.argv[2]); \
	    open(sys.argv[3], "w").write(text); \
	    print(f"{name} {pin} put back on {tie}")' $(SPARES_PATCH) $(SPARES_ROUTED_DEF) $(SPARES_BROKEN)/patch_input_tied.def
	@$(SPARES_CHECK) --routed $(SPARES_BROKEN)/patch_input_tied.def --patch $(SPARES_PATCH) \
	    --table $(SPARES_BROKEN)/patch_input_tied.tsv > $(SPARES_BROKEN)/patch_input_tied.log 2>&1; \
	status=$$?; \
	cat $(SPARES_BROKEN)/patch_input_tied.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL spare patch:" $(SPARES_BROKEN)/patch_input_tied.log; then \
	    echo "patch_input_tied: the spare check fails at the patch, as it must"; \
	else \
	    echo "patch_input_tied: the spare check does not fail at the patch"; \
	    exit 1; \
	fi
