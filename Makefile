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

.PHONY: all ci test-model signoff-function signoff-function-part signoff-function-top signoff-function-eco signoff-early help
all: ci

# ============================================================================
# Includes by area
# ============================================================================

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/corr_part.mk
include flow/corr_top.mk
include flow/signoff.mk
include flow/decks.mk
include flow/views.mk
include flow/power.mk
include flow/metal_eco.mk
include eco/eco.mk

$(BUILD):
	mkdir -p $(BUILD)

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

signoff-function-part: | $(BUILD)
	$(SIGNOFF) run signoff/corr_part.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/corr_part-function

signoff-function-top: | $(BUILD)
	$(SIGNOFF) run signoff/corr_top.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/corr_top-function

# The changed top's bench on the patched copy of the sources
signoff-function-eco: eco-source | $(BUILD)
	$(SIGNOFF) run signoff/corr_top_eco.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff-ci/corr_top_eco-function

# ============================================================================
# Constraints and taps before routing, every level
# ============================================================================

signoff-early: part-gpl top-synth | $(BUILD)
	$(SIGNOFF) run signoff/corr_part.toml -j $(JOBS) --early $(PART_EARLY_DB) --out $(BUILD)/signoff-ci/corr_part-early
	$(SIGNOFF) run signoff/corr_top.toml -j $(JOBS) --early $(TOP_EARLY_DB) --out $(BUILD)/signoff-ci/corr_top-early

# ============================================================================
# Continuous integration
# ============================================================================

ci: test-model signoff-function signoff-function-eco sim-bins1 part-gpl part-equivalence part-rules signoff-early

help:
	@echo "make ci             model tests, function sign-off, partition through global placement,"
	@echo "                    equivalence, floorplan rules and early sign-off of both levels"
	@echo "make cases          regenerate the bench vectors from the reference model"
	@echo "make sim            every bench run in the simulator"
	@echo "make sim-bins1      every bench run at BINS_PER_CYCLE = 1, on a copy of the RTL"
	@echo "make views          hand-off views of both routed levels under build/views"
	@echo "make handoff        the views, and those of the changed top under build/views/corr_top_eco"
	@echo "make metal-eco      the servo restart change in metal on the rebuilt top, under build/metal_eco"
	@echo "make power-table    power of the routed netlists from the bench, after make signoff"
	@echo "make top-drc-extra  the kit's extra DRC rules and density on the final top GDS"
	@echo "make part-drc-extra the same on the final partition GDS"
