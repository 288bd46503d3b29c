# ============================================================================
# tools.mk  -  tool names, synthesis and equivalence rules
# ============================================================================

ifndef TOOLS_MK
TOOLS_MK := 1

include flow/common/common.mk

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck

# Tool-neutral names used by the flow's make files
ROUTER        = $(LAYPNR)
ROUTER_FLAGS  = -no_init -no_splash -threads $(NUM_CORES) -exit

# The stock layout flow runs on the router through OPENROAD_EXE.
export OPENROAD_EXE := $(shell command -v $(LAYPNR))

# The router's tree builder takes a bound on skew, which OpenROAD's lacks.
ROUTER_CTS_SKEW_OPTION = -max_skew

# The router's detailed routing option that cures antennas with metal
# bridges alone, for changes that may add no cell.
ROUTER_METAL_ONLY_ARGS = -bridge_antennas

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
SIM               = $(POPPY) sim
SIM_VERILATE      = $(POPPY) verilate
SIM_FLAGS        ?=
SIM_FILES_FLAG    = -f
SIM_TOP_FLAG      = --top
SIM_SEED_FLAG     = --seed
SIM_DEFINE_FLAG   = -D
SIM_PARAM_FLAG    = -G
SIM_INCDIR_FLAG   = -I
SIM_VCD_FLAG      = -vcd
SIM_TIMEOUT_FLAG  = -timeout
SIM_LINT_FLAGS    = --lint-only
SIM_GATE_FLAGS    = -nospecify
sim_random_start  = --two-state=random:$(1) --two-state-module $(2)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(eval $(call synth_rule,LEVEL)) builds $(LEVEL_NETLIST); README.rst lists
# the LEVEL_ variables it reads.
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_THREADS  ?= $(NUM_CORES)
SYNTH_EFFORT   ?= medium
# The balanced goal built ripple-carry products that missed 8.695 ns by 1.0 ns
# in the partition's lanes; the speed goal met it with 0.78 ns to spare for
# 6% more cell area.
SYNTH_GOAL     ?= speed
SYNTH_KEEP     ?= sg13g2_slgcp_1

define synth_rule
$(1)_SYNTH_DIR ?= $(BUILD)/$(1)/synth
$(1)_NETLIST   ?= $$($(1)_SYNTH_DIR)/$$($(1)_TOP).v
$(1)_SYNTH_ARGS = top=$$($(1)_TOP) \
    out=$$($(1)_SYNTH_DIR) \
    "files=$$(strip $$($(1)_RTL))" \
    "incdirs=$$(strip $$($(1)_INCDIRS))" \
    "defines=$$(strip $$($(1)_DEFINES))" \
    "sdc=$$(strip $$($(1)_SDC))" \
    "sdc_dirs=$$(strip $$($(1)_SDC_DIRS))" \
    "libs=$(KIT_SLOW_LIB)" \
    "macro_libs=$$(strip $$($(1)_MACRO_LIBS))" \
    "lefs=$(KIT_TECH_LEF) $(KIT_CELL_LEF) $$(strip $$($(1)_MACRO_LEFS))" \
    "blackboxes=$$(strip $$($(1)_BLACKBOXES))" \
    "dont_use=$(KIT_DONT_USE)" \
    "keep_cells=$(SYNTH_KEEP)" \
    threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) goal=$(SYNTH_GOAL)

$$($(1)_SYNTH_DIR)/inputs.sha256: FORCE
	$$(call content_stamp,$$@,$(SYNTH_SCRIPT) $$($(1)_RTL) $$($(1)_SDC) $$(wildcard $$(addsuffix /*.sdc,$$($(1)_SDC_DIRS))) \
	    $(KIT_SLOW_LIB) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS),$$($(1)_SYNTH_ARGS))

$$($(1)_NETLIST): $$($(1)_SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(1)"
	@rm -f $$@
	@$(GATESYN) --run-record $$($(1)_SYNTH_DIR)/run.json $(SYNTH_SCRIPT) $$($(1)_SYNTH_ARGS) \
	    > $$($(1)_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $$($(1)_SYNTH_DIR)/synth.log; echo "synthesis of $(1) failed"; exit 1; }
	@grep -E 'FLOW-04[012]|^(cells|registers|area|worst slack) ' $$($(1)_SYNTH_DIR)/synth.log
	@test -s $$@
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(eval $(call equivalence_rule,NAME,LEVEL,NETLIST,CLOCKS,REMOVED,CONSTANTS))
# proves NETLIST equal to the RTL of LEVEL. eqcheck refuses a path through a
# link and inputs in its working folder, so the run folder is resolved past
# the build link and the inputs are copied one folder below it.
EQCHECK_BUDGET_S ?= 1800
EQCHECK_JOB      := tools/eqcheck_job.py

define equivalence_rule
$(1)_EQ_DIR  = $(BUILD)/$(2)/equivalence/$(1)
$(1)_EQ_PASS = $$($(1)_EQ_DIR)/pass

$$($(1)_EQ_DIR)/inputs.sha256: FORCE $(3)
	$$(call content_stamp,$$@,$(EQCHECK_JOB) $(3) $$($(2)_RTL) $(KIT_SLOW_LIB) $$($(2)_MACRO_LIBS),$(4) $(5) $(6))

$$($(1)_EQ_PASS): $$($(1)_EQ_DIR)/inputs.sha256
	@echo "equivalence: $(1)"
	@rm -f $$@
	@set -e; dir=$$$$(mkdir -p $$($(1)_EQ_DIR) && cd $$($(1)_EQ_DIR) && pwd -P); \
	    rm -rf $$$$dir/in; mkdir -p $$$$dir/in; \
	    $(GATESYN) ref --top $$($(2)_TOP) --lib $(KIT_SLOW_LIB) \
	        $$(foreach lib,$$($(2)_MACRO_LIBS),--lib $$(lib)) \
	        $$(foreach box,$$($(2)_BLACKBOXES),--blackbox $$(box)) \
	        $$(foreach port,$(5),--remove-port $$(port)) \
	        $$(foreach dir,$$($(2)_INCDIRS),-I $$(dir)) \
	        $$(foreach define,$$($(2)_DEFINES),-D $$(define)) \
	        --findings $$$$dir/in/findings.txt \
	        -o $$$$dir/in/ref.v $$($(2)_RTL) > $$$$dir/ref.log 2>&1 \
	        || { tail -n 30 $$$$dir/ref.log; echo "reference of $(2) failed"; exit 1; }; \
	    $(PYTHON) $(EQCHECK_JOB) --dir $$$$dir --netlist $(3) --top $$($(2)_TOP) \
	        --lib $(KIT_SLOW_LIB) $$(foreach lib,$$($(2)_MACRO_LIBS),--lib $$(lib)) \
	        --hints $$($(2)_SYNTH_DIR)/stages \
	        --clocks "$(4)" --remove-ports "$(5)" --constants "$(6)" --budget $(EQCHECK_BUDGET_S) \
	        --threads $(NUM_CORES); \
	    cd $$$$dir && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	        || { status=$$$$?; tail -n 30 eqcheck.log; echo "equivalence $(1) failed (exit $$$$status)"; exit 1; }; \
	    tail -n 5 eqcheck.log
	@touch $$@
endef

# ----------------------------------------------------------------------------
# Own sign-off checks
# ----------------------------------------------------------------------------
# flow/signoff.mk runs the project's own checks with these commands. The
# gate-level builds take Verilator's options, and the RTL simulation runs in
# four states.
CHECK_CORES      ?= 3
CHECK_TIMER       = $(LAYPNR) -no_init -no_splash -threads $(CHECK_CORES) -exit
CHECK_GATE_SIM    = $(POPPY) verilate -j $(CHECK_CORES)
CHECK_RTL_SIM     = $(POPPY) sim $(SIM_GATE_FLAGS)
CHECK_RTL_FILES   = $(SIM_FILES_FLAG)
CHECK_RTL_TOP     = $(SIM_TOP_FLAG)

# Timed gate-level runs for the glitch factor take the timer's SDF at the
# given scope; the SRAMs are timed at their pins. {scope} and {sdf} are
# filled in by the script.
CHECK_TIMED_SIM   = $(POPPY) sim --seed 1 --threads $(CHECK_CORES) --build-threads $(CHECK_CORES)
CHECK_TIMED_FLAGS = -sdf max:{scope}={sdf} -sdf_macro $(subst $(eval) ,$(TIMED_COMMA),$(strip $(CHECK_SRAMS))) +notimingchecks
TIMED_COMMA      := ,

# The supply network for the droop analysis is written by OpenROAD. The
# router's own deck hangs each cell pin on the rail's nearest node without
# the rail between them, and on release 1.3's partition it gave 0.12% where
# the sign-off's ir check gives 0.204% on the same layout and power.
GRID_EXTRACTOR    = openroad -no_splash -no_init -threads $(CHECK_CORES) -exit

endif
