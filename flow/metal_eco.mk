# ============================================================================
# metal_eco.mk  -  metal-only change of a routed level
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------
# The level's own stages are never made from here, so that a change can't
# rebuild the released layout. Their files are read as they stand, and a
# missing one stops the run.
ECO_LEVEL        ?= corr_top
ECO_CHANGES      ?=
ECO_HOOK         ?=
ECO_CORES        ?= 4
ECO_DIR           = $(BUILD)/metal_eco/$(ECO_LEVEL)
ECO_OUT           = $(ECO_DIR)/metal_eco
ECO_ROUTER_FLAGS  = -no_init -no_splash -threads $(ECO_CORES) -exit

# The router's own options that keep its antenna cure to metal
ECO_ROUTE_ARGS   ?= $(ROUTER_METAL_ONLY_ARGS)

ifneq ($(filter metal-eco%,$(MAKECMDGOALS)),)
ifeq ($(filter corr_part corr_top,$(ECO_LEVEL)),)
$(error metal-eco: ECO_LEVEL must be corr_part or corr_top, not '$(ECO_LEVEL)')
endif
ifeq ($(strip $(ECO_CHANGES)),)
$(error metal-eco: ECO_CHANGES must name a change list)
endif
endif

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
# Database, libraries, extraction corners and vias, layers, netlist, final
# checks, fill and GDS merge, each as the level's own flow has them
ECO_DB_corr_part        = $(PART_DIR)/route.odb
ECO_LIBS_corr_part      = $(PART_VIEW_LIBS_slow)
ECO_FAST_LIBS_corr_part = $(PART_VIEW_LIBS_fast)
ECO_CORNERS_corr_part   = slow $(PART_VIEW_RC_slow) typ $(PART_VIEW_RC_typ) fast $(PART_VIEW_RC_fast)
ECO_VIAS_corr_part      = platform
ECO_LAYERS_corr_part    = flow/common/layers.tcl
ECO_TOP_LAYER_corr_part = Metal5
ECO_PHYSICAL_corr_part  = drop
ECO_CHECKS_corr_part    = $(PART_ROUTE_CHECKS)
ECO_FILL_corr_part      = $(PART_FLOW)/fill.toml
ECO_ORFS_corr_part      = $(PART_ORFS)

ECO_DB_corr_top         = $(TOP_DIR)/eco.odb
ECO_LIBS_corr_top       = $(KIT_SLOW_LIB) $(corr_top_MACRO_LIBS)
ECO_FAST_LIBS_corr_top  = $(KIT_FAST_LIB) $(foreach m,$(TOP_SRAMS),$(call sram_lib,$(m),$(SRAM_FAST))) \
                          $(TOP_PART_LIB_FAST)
ECO_CORNERS_corr_top    = slow 1.12 fast 0.88
ECO_VIAS_corr_top       = lef
ECO_LAYERS_corr_top     = $(TOP_FLOW)/layers.tcl
ECO_TOP_LAYER_corr_top  = TopMetal1
ECO_PHYSICAL_corr_top   = keep
ECO_CHECKS_corr_top     = constraints macros supply scan timing area placement routing
ECO_FILL_corr_top       = $(TOP_FLOW)/fill.toml
ECO_ORFS_corr_top       = $(TOP_ORFS) PART_GDS=$(abspath $(ECO_PART_GDS))

# The top's merge takes the released partition GDS, or after a change of the
# partition build/metal_eco/corr_part/corr_part.gds.
ECO_PART_GDS ?= $(TOP_PART_GDS)

ECO_DB      ?= $(ECO_DB_$(ECO_LEVEL))
ECO_SDC     ?= $(basename $(ECO_DB)).sdc
ECO_LIBS     = $(ECO_LIBS_$(ECO_LEVEL))
ECO_WORK     = $(ECO_DIR)/orfs
ECO_RESULTS  = $(ECO_WORK)/results/ihp-sg13g2/$(ECO_LEVEL)/base
ECO_READS    = $(ECO_DB) $(ECO_SDC) $(ECO_CHANGES) $(ECO_HOOK) $(ECO_LIBS) $(ECO_FAST_LIBS_$(ECO_LEVEL)) \
               $(if $(filter corr_top,$(ECO_LEVEL)),$(ECO_PART_GDS) $(TOP_PART_LEF))

ECO_ENV = METAL_ECO_DB=$(ECO_DB) METAL_ECO_SDC=$(ECO_SDC) METAL_ECO_CHANGES=$(ECO_CHANGES) \
          METAL_ECO_HOOK=$(ECO_HOOK) METAL_ECO_OUT=$(ECO_OUT) \
          METAL_ECO_LIBS="$(ECO_LIBS)" METAL_ECO_FAST_LIBS="$(ECO_FAST_LIBS_$(ECO_LEVEL))" \
          METAL_ECO_SPEF_CORNERS="$(ECO_CORNERS_$(ECO_LEVEL))" \
          METAL_ECO_VIA_RESISTANCE=$(ECO_VIAS_$(ECO_LEVEL)) \
          METAL_ECO_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules \
          METAL_ECO_LAYERS_TCL=$(ECO_LAYERS_$(ECO_LEVEL)) \
          METAL_ECO_PHYSICAL_CELLS=$(ECO_PHYSICAL_$(ECO_LEVEL)) \
          METAL_ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
          MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(ECO_TOP_LAYER_$(ECO_LEVEL)) \
          PLATFORM_DIR=$(KIT_PLATFORM)

# ----------------------------------------------------------------------------
# Change, routing and extraction
# ----------------------------------------------------------------------------
$(ECO_DIR)/inputs.sha256: FORCE
	@for file in $(ECO_READS); do \
	    test -f $$file || { echo "metal-eco: $$file is missing (build the level first)"; exit 1; }; \
	done
	$(call content_stamp,$@,$(ECO_READS) flow/common/metal_eco.tcl flow/metal_eco.mk \
	    $(ECO_LAYERS_$(ECO_LEVEL)),$(ECO_LEVEL) $(ECO_ROUTE_ARGS) $(ECO_CORES))

$(ECO_OUT).odb: $(ECO_DIR)/inputs.sha256
	@echo "metal eco: $(ECO_LEVEL), $(ECO_CHANGES) on $(ECO_DB)"
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@rm -f $(ECO_OUT).odb $(ECO_OUT)_cells_changed.txt
	@$(ECO_ENV) $(ROUTER) $(ECO_ROUTER_FLAGS) flow/common/metal_eco.tcl > $(ECO_DIR)/logs/metal_eco.log 2>&1 \
	    || { grep -E '^(metal_eco|Error)' $(ECO_DIR)/logs/metal_eco.log | tail -n 60; \
	         rm -f $(ECO_OUT).odb $(ECO_OUT).def $(ECO_OUT).v $(ECO_OUT)*.spef; \
	         echo "metal eco of $(ECO_LEVEL) failed"; exit 1; }
	@grep -E '^metal_eco:' $(ECO_DIR)/logs/metal_eco.log
	@cp $(ECO_SDC) $(ECO_OUT).sdc
	@STAGE=metal_eco STAGE_DB=$(ECO_OUT).odb STAGE_SDC=$(ECO_OUT).sdc STAGE_REPORT=$(ECO_DIR)/reports/metal_eco.rpt \
	    STAGE_CHECKS="$(ECO_CHECKS_$(ECO_LEVEL))" LIB_FILES="$(ECO_LIBS)" PLATFORM_DIR=$(KIT_PLATFORM) \
	    SCAN_ENABLE_PORT=scan_en STAGE_DRC_REPORT=$(ECO_OUT)_drc.rpt \
	    $(ROUTER) $(ECO_ROUTER_FLAGS) -log $(ECO_DIR)/logs/metal_eco_checks.log flow/common/stage_checks.tcl \
	    > /dev/null 2>&1 || { grep -E '^(check|Error|ERROR)' $(ECO_DIR)/logs/metal_eco_checks.log; \
	    rm -f $(ECO_OUT).odb; echo "metal eco checks failed"; exit 1; }
	@$(PYTHON) flow/common/scan_log.py $(ECO_DIR)/logs/metal_eco_checks.log || { rm -f $(ECO_OUT).odb; exit 1; }
	@grep -E '^(check|wns|tns)' $(ECO_DIR)/reports/metal_eco.rpt

$(ECO_OUT).def $(ECO_OUT).v $(ECO_OUT).sdc: $(ECO_OUT).odb

# ----------------------------------------------------------------------------
# GDS and density fill
# ----------------------------------------------------------------------------
# The level's own steps: the stock merge, here in a work folder of the
# change, pin shapes onto drawn metal, and the fill with the nets that it
# keeps away from listed again on the changed database.
ECO_GDS          = $(ECO_DIR)/$(ECO_LEVEL).gds
ECO_GDS_UNFILLED = $(ECO_DIR)/$(ECO_LEVEL)_unfilled.gds

$(ECO_GDS_UNFILLED): $(ECO_OUT).odb flow/common/pin_shapes.py
	@echo "metal eco gds: $(ECO_LEVEL)"
	@mkdir -p $(ECO_RESULTS) $(subst /results/,/logs/,$(ECO_RESULTS))
	@cp $(ECO_OUT).odb $(ECO_RESULTS)/6_final.odb
	@cp $(ECO_OUT).def $(ECO_RESULTS)/6_final.def
	@$(ECO_ORFS_$(ECO_LEVEL)) WORK_HOME=$(abspath $(ECO_WORK)) NUM_CORES=$(ECO_CORES) do-gds \
	    > $(ECO_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 40 $(ECO_DIR)/logs/gds.log; echo "metal eco gds merge failed"; exit 1; }
	@$(or $(PYTHON_EXE),$(PYTHON)) flow/common/pin_shapes.py $(ECO_RESULTS)/6_final.gds $@ \
	    > $(ECO_DIR)/logs/pin_shapes.log 2>&1 || { cat $(ECO_DIR)/logs/pin_shapes.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/logs/pin_shapes.log

$(ECO_DIR)/fill_nets.txt: $(ECO_OUT).odb flow/common/fill_nets.tcl
	@echo "metal eco fill nets: $(ECO_LEVEL)"
	@FN_LIBS="$(ECO_LIBS)" FN_DB=$(ECO_OUT).odb FN_SDC=$(ECO_OUT).sdc \
	    FN_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules FN_CAP_SCALE=1.12 FN_SLACK=0.6 FN_OUT=$@ \
	    PLATFORM_DIR=$(KIT_PLATFORM) $(ROUTER) $(ECO_ROUTER_FLAGS) flow/common/fill_nets.tcl \
	    > $(ECO_DIR)/logs/fill_nets.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/logs/fill_nets.log; rm -f $@; echo "metal eco fill nets failed"; exit 1; }
	@grep '^fill_nets:' $(ECO_DIR)/logs/fill_nets.log

$(ECO_GDS): $(ECO_GDS_UNFILLED) $(ECO_DIR)/fill_nets.txt flow/common/fill.py $(ECO_FILL_$(ECO_LEVEL))
	@echo "metal eco fill: $(ECO_LEVEL)"
	@$(or $(PYTHON_EXE),$(PYTHON)) flow/common/fill.py --gds $(ECO_GDS_UNFILLED) --top $(ECO_LEVEL) \
	    --config $(ECO_FILL_$(ECO_LEVEL)) --out $@ --report $(ECO_DIR)/fill.txt --jobs $(FILL_JOBS) \
	    --nets $(ECO_DIR)/fill_nets.txt --def $(ECO_OUT).def --boxes $(ECO_DIR)/fill_boxes.txt \
	    > $(ECO_DIR)/logs/fill.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/fill.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/fill.txt

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: metal-eco metal-eco-route
metal-eco-route: $(ECO_OUT).odb
metal-eco: $(ECO_GDS)
	@echo "metal eco: $(ECO_LEVEL) written under $(ECO_DIR)"
