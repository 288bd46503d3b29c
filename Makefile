# ============================================================================
# Makefile  -  build, test and sign-off of Carnarvon-CORR
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
SIGNOFF     ?= signoff
PYTHON      ?= python3
JOBS        ?= 4

export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all ci test-model signoff-function signoff-function-part signoff-function-top signoff-early help
all: ci

# ============================================================================
# Includes by area
# ============================================================================

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include bench/bench.mk
include flow/corr_part.mk
include flow/corr_top.mk
include flow/signoff.mk
include flow/decks.mk
include flow/views.mk
include flow/power.mk
include flow/metal_eco.mk

$(BUILD):
	mkdir -p $(BUILD)

# The bench runs of tb/tb.mk read the patched copy
$(TB_BUILD)/sim.f $(TB_BINS1)/sim.f $(TB_BUILD)/verilator.f: $(BENCH_STAMP)

# ============================================================================
# Unit tests of the model and the project's own checks
# ============================================================================

test-model: | $(BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider model tests

# ============================================================================
# Function sign-off (lock, design, bench, mutants)
# ============================================================================

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function: signoff-function-part signoff-function-top

signoff-function-part: $(BENCH_STAMP) | $(BUILD)
	$(SIGNOFF) run signoff/corr_part.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/corr_part-function

signoff-function-top: $(BENCH_STAMP) | $(BUILD)
	$(SIGNOFF) run signoff/corr_top.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/corr_top-function

# ============================================================================
# Constraints and taps before routing, every level
# ============================================================================

signoff-early: part-gpl top-synth | $(BUILD)
	$(SIGNOFF) run signoff/corr_part.toml -j $(JOBS) --early $(PART_EARLY_DB) --out $(BUILD)/signoff-ci/corr_part-early
	$(SIGNOFF) run signoff/corr_top.toml -j $(JOBS) --early $(TOP_EARLY_DB) --out $(BUILD)/signoff-ci/corr_top-early

# ============================================================================
# Continuous integration
# ============================================================================

ci: test-model signoff-function sim-bins1 part-gpl part-equivalence part-rules signoff-early

help:
	@echo "make ci             model tests, function sign-off, partition through global placement,"
	@echo "                    equivalence, floorplan rules and early sign-off of both levels"
	@echo "make cases          regenerate the bench vectors from the reference model"
	@echo "make sim            every bench run in the simulator"
	@echo "make sim-bins1      every bench run at BINS_PER_CYCLE = 1, on a copy of the RTL"
	@echo "make views          hand-off views of both routed levels under build/views"
	@echo "make metal-eco      a metal-only change (ECO_LEVEL, ECO_CHANGES) of a routed level, under build/metal_eco"
	@echo "make power-table    power of the routed netlists from the bench, after make signoff"
	@echo "make top-drc-extra  the kit's extra DRC rules and density on the final top GDS"
	@echo "make part-drc-extra the same on the final partition GDS"
