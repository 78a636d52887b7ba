# HAND-OFF REPORT
# ROUTED_DB may name a later database of the block, such as an ECO's.
ROUTED_DB ?= $(BUILD)/10_eco.odb
HANDOFF = $(BUILD)/handoff
DESIGN_LANES = $(shell sed -n 's/^ *parameter int LANES = \([0-9][0-9]*\).*/\1/p' rtl/pershore_fpc.sv)

.PHONY: report

# $(call handoff_session,script,session,more variables)
define handoff_session
	ROUTED_DB=$(ROUTED_DB) SPEF=$(HANDOFF)/routed.spef PART=$(HANDOFF)/$(2).txt $(3) \
	    $(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/handoff_$(2).log 2>&1 || { tail -20 $(BUILD)/logs/handoff_$(2).log; exit 1; }
endef

report:
	@mkdir -p $(HANDOFF) $(BUILD)/logs $(BUILD)/reports
	rm -f $(HANDOFF)/*.txt $(HANDOFF)/routed.spef $(BUILD)/reports/handoff_report.txt
	$(call handoff_session,handoff_parasitics,parasitics)
	$(call handoff_session,handoff_report,ss,CORNER=ss)
	$(call handoff_session,handoff_report,ff,CORNER=ff)
	python3 flow/handoff_merge.py --database $(ROUTED_DB) --lanes "$(DESIGN_LANES)" \
	    --out $(BUILD)/reports/handoff_report.txt $(HANDOFF)/parasitics.txt $(HANDOFF)/ss.txt $(HANDOFF)/ff.txt
	@cat $(BUILD)/reports/handoff_report.txt
