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

# ----------------------------------------------------------------------------
# Supply capacitance and droop
# ----------------------------------------------------------------------------
# The cells' supply capacitance comes from the kit's transistor netlists, and
# the droop estimate from the bench's full-load epoch on the routed
# netlists, so both follow the whole sign-off.
SUPPLY_CAPACITANCE := doc/generated/supply_capacitance.csv
DROOP_WORK         := $(CHECKS_WORK)/supply_droop
DROOP_LEFS         := --def-lef $(KIT_CELL_LEF) --def-lef $(TOP_PART_LEF)

# Lower-left corner of the FFT butterfly's square in the top, in um: the
# 100 um square that holds most of the butterfly's registers in release 1.3
# (46 of 340). Its gates carry flat names, so the registers place it.
DROOP_FFT_SQUARE   ?= 1364.72,890.26

.PHONY: supply-capacitance supply-droop
supply-capacitance:
	$(PYTHON) scripts/supply_capacitance.py --cells decap_4 decap_8 --def $(PART_DIR)/route.def $(TOP_DIR)/eco.def \
	    --corner slow typical --jobs $(CHECK_CORES) --out $(SUPPLY_CAPACITANCE)

supply-droop: $(CELL_MODELS)
	$(PYTHON) scripts/supply_droop.py $(CHECK_FLAT) --design designs/corr_top.json \
	    $(foreach model,$(GATE_MODELS),--model $(model)) --gate-sim "$(CHECK_GATE_SIM)" --timer "$(CHECK_TIMER)" \
	    --jobs 2 --level corr_part --def $(PART_DIR)/route.def $(DROOP_LEFS) --work $(DROOP_WORK)/corr_part \
	    --out doc/generated/supply_droop_corr_part.rst || status=1; \
	$(PYTHON) scripts/supply_droop.py $(CHECK_FLAT) --design designs/corr_top.json \
	    $(foreach model,$(GATE_MODELS),--model $(model)) --gate-sim "$(CHECK_GATE_SIM)" --timer "$(CHECK_TIMER)" \
	    --jobs 2 --level corr_top --def $(TOP_DIR)/eco.def $(DROOP_LEFS) --work $(DROOP_WORK)/corr_top \
	    --out doc/generated/supply_droop_corr_top.rst || status=1; \
	$(if $(DROOP_FFT_SQUARE),$(PYTHON) scripts/supply_droop.py $(CHECK_FLAT) --design designs/corr_top.json \
	    $(foreach model,$(GATE_MODELS),--model $(model)) --gate-sim "$(CHECK_GATE_SIM)" --timer "$(CHECK_TIMER)" \
	    --jobs 2 --level corr_top --def $(TOP_DIR)/eco.def $(DROOP_LEFS) --square $(DROOP_FFT_SQUARE) \
	    --work $(DROOP_WORK)/corr_top_fft --out doc/generated/supply_droop_corr_top_fft.rst || status=1;) \
	exit $${status:-0}
