# ============================================================================
# power.mk  -  power table of the routed netlists
# ============================================================================

ifndef SIGNOFF_OUT
include flow/signoff.mk
endif

POWER_TABLE := doc/generated/power_table.rst
POWER_WORK  := $(CHECKS_WORK)/power_table
POWER_LABEL ?= the whole sign-off runs in $(TOP_RUN) and $(PART_RUN)

.PHONY: power-table

# The bench runs on both routed levels, so the whole sign-off of each goes
# first. The table is replaced only when every figure was computed.
power-table: $(CELL_MODELS)
	$(PYTHON) checks/power_table.py $(CHECK_FLAT) --design designs/corr_top.json \
	    $(foreach model,$(GATE_MODELS),--model $(model)) --gate-sim "$(CHECK_GATE_SIM)" --timer "$(CHECK_TIMER)" \
	    --jobs $(CHECK_CORES) --top-report $(TOP_RUN)/report.json --part-report $(PART_RUN)/report.json \
	    --label "$(POWER_LABEL)" --output $(POWER_TABLE) --work $(POWER_WORK)
