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
power-table: $(CELL_MODELS) $(BENCH_STAMP)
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

.PHONY: supply-capacitance supply-droop d1-droop
supply-capacitance:
	$(PYTHON) scripts/supply_capacitance.py --cells decap_4 decap_8 --def $(PART_DIR)/route.def $(TOP_DIR)/eco.def \
	    --corner slow typical --jobs $(CHECK_CORES) --out $(SUPPLY_CAPACITANCE)

d1-droop: $(CELL_MODELS) $(BENCH_STAMP)
	bound() { [ $$1 -eq 1 ] || status=1; }; \
	$(PYTHON) scripts/supply_droop.py $(CHECK_FLAT) --design designs/corr_top.json \
	    $(foreach model,$(GATE_MODELS),--model $(model)) --gate-sim "$(CHECK_GATE_SIM)" --timer "$(CHECK_TIMER)" \
	    --jobs 2 --level corr_part --def $(PART_DIR)/route.def $(DROOP_LEFS) --work $(DROOP_WORK)/corr_part \
	    --out doc/generated/supply_droop_corr_part.rst || bound $$?; \
	$(PYTHON) scripts/supply_droop.py $(CHECK_FLAT) --design designs/corr_top.json \
	    $(foreach model,$(GATE_MODELS),--model $(model)) --gate-sim "$(CHECK_GATE_SIM)" --timer "$(CHECK_TIMER)" \
	    --jobs 2 --level corr_top --def $(TOP_DIR)/eco.def $(DROOP_LEFS) --work $(DROOP_WORK)/corr_top \
	    --out doc/generated/supply_droop_corr_top.rst || bound $$?; \
	$(if $(DROOP_FFT_SQUARE),$(PYTHON) scripts/supply_droop.py $(CHECK_FLAT) --design designs/corr_top.json \
	    $(foreach model,$(GATE_MODELS),--model $(model)) --gate-sim "$(CHECK_GATE_SIM)" --timer "$(CHECK_TIMER)" \
	    --jobs 2 --level corr_top --def $(TOP_DIR)/eco.def $(DROOP_LEFS) --square $(DROOP_FFT_SQUARE) \
	    --work $(DROOP_WORK)/corr_top_fft --out doc/generated/supply_droop_corr_top_fft.rst || bound $$?;) \
	exit $${status:-0}

# The first-order figures are bounds of the droop and exceed the budget by
# design, which their script reports as a miss (exit 1). Only a bound that
# cannot be computed (exit 2) stops the grid analysis.
supply-droop: d1-droop
	$(MAKE) --no-print-directory grid-droop

# ----------------------------------------------------------------------------
# Supply droop on the extracted grid
# ----------------------------------------------------------------------------
# The SRAMs' supply capacitance comes from the kit's netlists and their
# access energy from Liberty, so the table follows the kit alone.
SRAM_SUPPLY  := doc/generated/sram_supply.csv
GRID_WORK    := $(CHECKS_WORK)/grid_droop
GRID_TABLE   := doc/generated/grid_droop.rst
GRID_CYCLES  := doc/generated/grid_droop_cycles.csv
GRID_MAPS    := doc/images
GRID_THREADS ?= $(NUM_CORES)
GRID_LABEL   ?= the whole sign-off runs in $(TOP_RUN) and $(PART_RUN)
GRID_DEFS    := --part-def $(PART_DIR)/route.def --top-def $(TOP_DIR)/eco.def

.PHONY: sram-supply grid-droop
sram-supply:
	$(PYTHON) scripts/grid_droop/sram_supply.py --def $(PART_DIR)/route.def $(TOP_DIR)/eco.def \
	    --jobs $(CHECK_CORES) --work $(GRID_WORK)/sram --out $(SRAM_SUPPLY)

# The grid analysis reuses the first-order estimate's full-load activity of
# the partition's run, whose window the run's log gives.
grid-droop: $(CELL_MODELS) $(BENCH_STAMP)
	@mkdir -p $(GRID_WORK)
	window=$$(awk '/POWER WINDOW DONE/ {print $$4 ":" $$5}' $(DROOP_WORK)/corr_part/full_window.log); \
	test -n "$$window" || { echo "no full-load window in $(DROOP_WORK)/corr_part/full_window.log"; exit 1; }; \
	$(PYTHON) scripts/grid_droop/timing_windows.py $(CHECK_FLAT) --sdc constraints/corr_top/func.sdc \
	    --part-sdc constraints/corr_part/func.sdc $(GRID_DEFS) --timer "$(CHECK_TIMER)" \
	    --work $(GRID_WORK)/timing/work --out $(GRID_WORK)/timing && \
	$(PYTHON) scripts/grid_droop/activity.py $(CHECK_FLAT) --design designs/corr_top.json \
	    $(foreach model,$(GATE_MODELS),--model $(model)) --gate-sim "$(CHECK_GATE_SIM)" --timer "$(CHECK_TIMER)" \
	    --activity full=$(DROOP_WORK)/corr_part/full.saif --window $$window $(GRID_DEFS) $(DROOP_LEFS) \
	    --work $(GRID_WORK)/activity/work --out-dir $(GRID_WORK)/activity && \
	$(PYTHON) scripts/grid_droop/glitch.py $(CHECK_FLAT) --sdc constraints/corr_top/func.sdc \
	    --timer "$(CHECK_TIMER)" --design designs/corr_top.json $(foreach model,$(RTL_MODELS),--model $(model)) \
	    --sim "$(CHECK_TIMED_SIM)" --sim-files-flag=$(SIM_FILES_FLAG) --sim-top-flag=$(SIM_TOP_FLAG) \
	    --zero-flags="$(SIM_GATE_FLAGS)" --timed-flags="$(CHECK_TIMED_FLAGS)" \
	    --cycles $(GRID_WORK)/activity/selected_cycles.txt --work $(GRID_WORK)/glitch \
	    --out $(GRID_WORK)/glitch/glitch_counts.npz --table $(GRID_WORK)/glitch/glitch_factors.csv && \
	$(PYTHON) scripts/grid_droop/droop.py $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --tech-lef $(KIT_TECH_LEF) \
	    --part-lef $(TOP_PART_LEF) $(GRID_DEFS) --part-run $(PART_RUN) --top-run $(TOP_RUN) \
	    --events $(GRID_WORK)/activity/events.npz --selection $(GRID_WORK)/activity/selection.csv \
	    --timing $(GRID_WORK)/timing/corr_top.tsv --srams $(SRAM_SUPPLY) --capacitance $(SUPPLY_CAPACITANCE) \
	    --glitch $(GRID_WORK)/glitch/glitch_counts.npz --extractor "$(GRID_EXTRACTOR)" --threads $(GRID_THREADS) \
	    --work $(GRID_WORK)/model --out-dir $(GRID_WORK)/out && \
	$(PYTHON) scripts/grid_droop/report.py --work $(GRID_WORK)/model $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	    --lef $(TOP_PART_LEF) $(GRID_DEFS) --events $(GRID_WORK)/activity/events.npz \
	    --glitch $(GRID_WORK)/glitch/glitch_factors.csv --label "$(GRID_LABEL)" --out $(GRID_TABLE) \
	    --cycles-csv $(GRID_CYCLES) --map-dir $(GRID_MAPS)
