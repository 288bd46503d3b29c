# ============================================================================
# signoff.mk  -  whole sign-off and the project's own checks
# ============================================================================

include tools/tools.mk

SIGNOFF      ?= signoff
JOBS         ?= 4
YOSYS        ?= yosys
SIGNOFF_OUT  := $(BUILD)/signoff
PART_RUN     := $(SIGNOFF_OUT)/corr_part
TOP_RUN      := $(SIGNOFF_OUT)/corr_top
CHECKS_WORK  := $(BUILD)/checks
SIGNOFF_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
PENDING      := signoff/pending

# ----------------------------------------------------------------------------
# Views and models
# ----------------------------------------------------------------------------
CHECK_SRAMS  := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
CHECK_LEFS   := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(foreach m,$(CHECK_SRAMS),$(call sram_lef,$(m)))
CHECK_LIBS   := $(foreach lib,$(KIT_SLOW_LIB) $(foreach m,$(CHECK_SRAMS),$(call sram_lib,$(m),$(SRAM_SLOW))),slow=$(lib)) \
                $(foreach lib,$(KIT_TYP_LIB) $(foreach m,$(CHECK_SRAMS),$(call sram_lib,$(m),$(SRAM_TYP))),typ=$(lib)) \
                $(foreach lib,$(KIT_FAST_LIB) $(foreach m,$(CHECK_SRAMS),$(call sram_lib,$(m),$(SRAM_FAST))),fast=$(lib))
CHECK_TOP_DESIGN ?= designs/corr_top.json
CHECK_TOP_NAME   ?= corr_top
CHECK_FLAT   := --top-run $(TOP_RUN) --part-run $(PART_RUN) \
                $(foreach lef,$(CHECK_LEFS),--lef $(lef)) $(foreach lib,$(CHECK_LIBS),--lib $(lib))

KIT_VERILOG      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS      := $(foreach m,$(CHECK_SRAMS),tb/models/$(m).sv)
CELL_MODELS      := $(CHECKS_WORK)/cells/cells.v
GATE_MODELS      := $(CELL_MODELS) tb/models/sg13g2_slgcp_1.sv $(SRAM_MODELS)
RTL_MODELS       := $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v $(SRAM_MODELS)

# Two-state cell models for the gate-level builds, from the Liberty functions.
# The clock gate has none there and takes its own model.
$(CELL_MODELS): $(KIT_TYP_LIB)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp $(YOSYS) -q -p "read_liberty -ignore_miss_func $(KIT_TYP_LIB); write_verilog -noattr $@.new" \
	    > $(dir $@)/yosys.log 2>&1 || { tail -n 20 $(dir $@)/yosys.log; exit 1; }
	@mv -f $@.new $@

.PHONY: cell-models
cell-models: $(CELL_MODELS)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
OWN_CHECKS := insertion_delay interface_balance flat_timing power_ratios ir_sum scan_shift reset_xcheck antenna_strict

.PHONY: $(addprefix own-,$(OWN_CHECKS)) own-checks signoff

own-insertion_delay:
	$(PYTHON) checks/insertion_delay.py $(CHECK_FLAT) --sdc constraints/corr_top/func.sdc \
	    --timer "$(CHECK_TIMER)" --work $(CHECKS_WORK)/insertion_delay

own-interface_balance:
	$(PYTHON) checks/interface_balance.py $(CHECK_FLAT) --sdc constraints/corr_top/func.sdc \
	    --timer "$(CHECK_TIMER)" --work $(CHECKS_WORK)/interface_balance

own-flat_timing:
	$(PYTHON) checks/flat_timing.py $(CHECK_FLAT) \
	    $(foreach mode,func shift bist,--mode $(mode)=constraints/corr_top/$(mode).sdc) \
	    --timer "$(CHECK_TIMER)" --work $(CHECKS_WORK)/flat_timing

own-power_ratios: $(CELL_MODELS)
	$(PYTHON) checks/power_ratios.py $(CHECK_FLAT) --design $(CHECK_TOP_DESIGN) \
	    $(foreach model,$(GATE_MODELS),--model $(model)) --gate-sim "$(CHECK_GATE_SIM)" --timer "$(CHECK_TIMER)" --jobs $(CHECK_CORES) \
	    --work $(CHECKS_WORK)/power_ratios

own-ir_sum:
	$(PYTHON) checks/ir_sum.py --top-report $(TOP_RUN)/report.json --part-report $(PART_RUN)/report.json \
	    --top $(CHECK_TOP_NAME)

own-scan_shift: $(CELL_MODELS)
	$(PYTHON) checks/scan_shift.py --design designs/corr_part.json --netlist $(PART_RUN)/layout/final.v \
	    $(foreach model,$(GATE_MODELS),--model $(model)) --simulator "$(CHECK_GATE_SIM)" \
	    --work $(CHECKS_WORK)/scan_shift/corr_part
	$(PYTHON) checks/scan_shift.py --design $(CHECK_TOP_DESIGN) --netlist $(TOP_RUN)/layout/final.v \
	    --netlist $(PART_RUN)/layout/final.v $(foreach model,$(GATE_MODELS),--model $(model)) \
	    --simulator "$(CHECK_GATE_SIM)" --work $(CHECKS_WORK)/scan_shift/corr_top

own-reset_xcheck:
	$(PYTHON) checks/reset_xcheck.py --design $(CHECK_TOP_DESIGN) $(foreach model,$(RTL_MODELS),--model $(model)) \
	    --simulator "$(CHECK_RTL_SIM)" --files-flag="$(CHECK_RTL_FILES)" --top-flag="$(CHECK_RTL_TOP)" \
	    --work $(CHECKS_WORK)/reset_xcheck

# Every check runs. A miss with a row of its name in the pending list is
# open, and a row whose check passes must be removed, as in the sign-off.
own-checks:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	for name in $(OWN_CHECKS); do \
	    status=0; \
	    $(SIGNOFF_MAKE) own-$$name > $(CHECKS_WORK)/$$name.log 2>&1 || status=$$?; \
	    grep -E '^(FIGURE|PASS|FAIL|[a-z_]+( corr_[a-z]+)?: )' $(CHECKS_WORK)/$$name.log || tail -n 5 $(CHECKS_WORK)/$$name.log; \
	    row=$$(grep -E "^$$name[[:space:]]" $(PENDING) 2>/dev/null || true); \
	    if [ $$status -eq 0 ] && [ -n "$$row" ]; then \
	        echo "OWN FAIL  $$name passes, so its row must leave $(PENDING)"; failed=1; \
	    elif [ $$status -eq 0 ]; then \
	        echo "OWN PASS  $$name"; \
	    elif [ -n "$$row" ]; then \
	        echo "OWN OPEN  $$row"; \
	    else \
	        echo "OWN FAIL  $$name (see $(CHECKS_WORK)/$$name.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# The partition is signed off first, because the top's levels check reads
# its run. The own checks follow even after a failed run, so that one pass
# shows every miss. Both runs write their figures to runs/signoff.csv. A
# release run (SIGNOFF_FLAGS=--release) compares them with that record
# instead, so the record is written by an earlier run of the same design.
SIGNOFF_FLAGS ?= --record

signoff: part-gds part-views top-gds $(BENCH_STAMP)
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(SIGNOFF) run signoff/corr_part.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(PART_RUN) || status=1; \
	$(SIGNOFF) run signoff/corr_top.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(TOP_RUN) || status=1; \
	$(SIGNOFF_MAKE) cell-models && $(SIGNOFF_MAKE) -j 3 --output-sync=target own-checks power-table || status=1; \
	exit $$status

# Value of a variable, for the tests of the checks
own-value-%:
	@echo '$($*)'
