# ============================================================================
# corr_part.mk  -  synthesis, floorplan and placement of corr_part
# ============================================================================

include tools/tools.mk

PART_DIR        := $(BUILD)/corr_part
PART_FLOW       := flow/corr_part
PART_SRAMS      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
PART_SDC        ?= constraints/corr_part/flow.sdc

corr_part_TOP         := corr_part
corr_part_RTL         ?= $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/corr_part.json"))["files"])')
corr_part_SDC         ?= $(PART_SDC)
corr_part_SDC_DIRS    ?= /opt/signoff constraints/corr_part
corr_part_MACRO_LIBS  := $(foreach m,$(PART_SRAMS),$(call sram_lib,$(m),$(SRAM_SLOW)))
corr_part_MACRO_LEFS  := $(foreach m,$(PART_SRAMS),$(call sram_lef,$(m)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call synth_rule,corr_part))
PART_NETLIST := $(corr_part_NETLIST)

.PHONY: part-synth
part-synth: $(PART_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage runs the stock flow's steps on the router, restarting from the
# previous stage's database under $(PART_DIR), and leaves its own database,
# DEF and constraints there. A stage reruns when the content of its inputs
# changes.
PART_WORK      := $(PART_DIR)/orfs
PART_RESULTS   := $(PART_WORK)/results/ihp-sg13g2/corr_part/base
PART_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(abspath $(PART_FLOW)/config.mk) \
                  WORK_HOME=$(abspath $(PART_WORK)) \
                  PART_NETLIST=$(abspath $(PART_NETLIST)) \
                  PART_SDC=$(abspath $(PART_SDC)) \
                  NUM_CORES=$(NUM_CORES)
PART_STAGE_ENV  = LIB_FILES="$(KIT_SLOW_LIB) $(corr_part_MACRO_LIBS)" \
                  PLATFORM_DIR=$(KIT_PLATFORM) \
                  SCAN_ENABLE_PORT=scan_en
PART_CHECKS     = flow/common/stage_checks.tcl

PART_FLOORPLAN_INPUTS := $(PART_NETLIST) $(PART_SDC) $(wildcard constraints/corr_part/*.sdc) $(PART_FLOW)/config.mk \
    $(PART_FLOW)/pins.tcl $(PART_FLOW)/macro_place.tcl $(PART_FLOW)/rows.tcl \
    $(PART_FLOW)/pdn.tcl flow/common/tracks.tcl flow/common/layers.tcl \
    flow/common/scan_swap.tcl
PART_GPL_INPUTS   := $(PART_DIR)/floorplan.odb $(PART_FLOW)/config.mk flow/common/scan_stitch.tcl
PART_PLACE_INPUTS := $(PART_DIR)/gpl.odb $(PART_FLOW)/config.mk

# $(call part_export,STAGE,ORFS_ODB,ORFS_SDC) keeps a stage's database, its
# constraints, a DEF and a netlist under $(PART_DIR).
define part_export
cp $(PART_RESULTS)/$(2) $(PART_DIR)/$(1).odb
cp $(PART_RESULTS)/$(3) $(PART_DIR)/$(1).sdc
STAGE_DB=$(PART_DIR)/$(1).odb STAGE_DEF=$(PART_DIR)/$(1).def STAGE_NETLIST=$(PART_DIR)/$(1).v \
    $(ROUTER) $(ROUTER_FLAGS) flow/common/export_stage.tcl > $(PART_DIR)/logs/$(1)_export.log 2>&1 \
    || { tail -n 20 $(PART_DIR)/logs/$(1)_export.log; exit 1; }
endef

# $(call part_check,NAME,CHECKS,STAGE) runs checks on a stage's database and
# fails on a miss. A stage whose own checks fail loses its database.
define part_check
STAGE=$(1) STAGE_DB=$(PART_DIR)/$(3).odb STAGE_SDC=$(PART_DIR)/$(3).sdc \
    STAGE_REPORT=$(PART_DIR)/reports/$(1).rpt STAGE_CHECKS="$(2)" $(PART_STAGE_ENV) \
    $(ROUTER) $(ROUTER_FLAGS) -log $(PART_DIR)/logs/$(1)_checks.log $(PART_CHECKS) \
    > /dev/null 2>&1 || { grep -E '^(check|Error|ERROR)' $(PART_DIR)/logs/$(1)_checks.log; \
    $(if $(filter $(1),$(3)),rm -f $(PART_DIR)/$(3).odb;) echo "$(1) checks failed"; exit 1; }
$(PYTHON) flow/common/scan_log.py $(PART_DIR)/logs/$(1)_checks.log \
    || { $(if $(filter $(1),$(3)),rm -f $(PART_DIR)/$(3).odb;) exit 1; }
grep -E '^(check|wns|tns|area|util)' $(PART_DIR)/reports/$(1).rpt
endef

$(PART_DIR)/floorplan.sha256: FORCE $(PART_NETLIST)
	$(call content_stamp,$@,$(PART_FLOORPLAN_INPUTS),$(NUM_CORES))

$(PART_DIR)/floorplan.odb: $(PART_DIR)/floorplan.sha256
	@echo "floorplan: corr_part"
	@rm -rf $(PART_WORK) && mkdir -p $(PART_RESULTS) $(PART_DIR)/logs $(PART_DIR)/reports
	@cp $(PART_NETLIST) $(PART_RESULTS)/1_2_yosys.v
	@echo "source $(abspath $(PART_SDC))" > $(PART_RESULTS)/1_2_yosys.sdc
	@$(PART_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc > $(PART_DIR)/logs/floorplan.log 2>&1 \
	    || { tail -n 40 $(PART_DIR)/logs/floorplan.log; echo "floorplan failed"; exit 1; }
	@$(call part_export,floorplan,2_floorplan.odb,2_floorplan.sdc)
	@$(call part_check,floorplan,macros supply area,floorplan)

$(PART_DIR)/gpl.sha256: FORCE $(PART_DIR)/floorplan.odb
	$(call content_stamp,$@,$(PART_GPL_INPUTS),$(NUM_CORES))

$(PART_DIR)/gpl.odb: $(PART_DIR)/gpl.sha256
	@echo "global placement: corr_part"
	@mkdir -p $(PART_RESULTS) && cp $(PART_DIR)/floorplan.odb $(PART_RESULTS)/2_floorplan.odb
	@cp $(PART_DIR)/floorplan.sdc $(PART_RESULTS)/2_floorplan.sdc
	@$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	    > $(PART_DIR)/logs/gpl.log 2>&1 \
	    || { tail -n 40 $(PART_DIR)/logs/gpl.log; echo "global placement failed"; exit 1; }
	@$(call part_export,gpl,3_3_place_gp.odb,2_floorplan.sdc)
	@$(call part_check,gpl,constraints macros supply scan timing area,gpl)

$(PART_DIR)/place.sha256: FORCE $(PART_DIR)/gpl.odb
	$(call content_stamp,$@,$(PART_PLACE_INPUTS),$(NUM_CORES))

$(PART_DIR)/place.odb: $(PART_DIR)/place.sha256
	@echo "detailed placement: corr_part"
	@mkdir -p $(PART_RESULTS) && cp $(PART_DIR)/gpl.odb $(PART_RESULTS)/3_3_place_gp.odb
	@cp $(PART_DIR)/gpl.sdc $(PART_RESULTS)/2_floorplan.sdc
	@$(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	    > $(PART_DIR)/logs/place.log 2>&1 \
	    || { tail -n 40 $(PART_DIR)/logs/place.log; echo "detailed placement failed"; exit 1; }
	@$(call part_export,place,3_place.odb,3_place.sdc)
	@$(call part_check,place,constraints macros supply scan timing area placement,place)

.PHONY: part-floorplan part-gpl part-place part-timing
part-floorplan: $(PART_DIR)/floorplan.odb
part-gpl: $(PART_DIR)/gpl.odb
part-place: $(PART_DIR)/place.odb

# Setup at placement against the plan's limit, with scan, clock gates, derates
# and uncertainty as in the constraints.
part-timing: $(PART_DIR)/place.odb
	@$(call part_check,place_paths,timing,place)
	@$(PYTHON) flow/common/path_summary.py $(PART_DIR)/reports/place_paths_paths.rpt
	@$(call part_check,place_timing,wns,place)

PART_EARLY_DB := $(PART_DIR)/gpl.def

$(PART_DIR)/floorplan.def: $(PART_DIR)/floorplan.odb
$(PART_DIR)/gpl.def $(PART_DIR)/gpl.v: $(PART_DIR)/gpl.odb

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist
# ----------------------------------------------------------------------------
# The proof covers the functional mode. With test_mode free, the reset
# bypass mux, built of gates ahead of the clear pins, can pulse where the
# RTL's cannot, and the check stops on that hazard.
$(eval $(call equivalence_rule,corr_part_gpl,corr_part,$(PART_DIR)/gpl.v,core_clk,scan_out,scan_en=0 test_mode=0))

.PHONY: part-equivalence
part-equivalence: $(corr_part_gpl_EQ_PASS)

# ----------------------------------------------------------------------------
# Timing views and abstract for the top
# ----------------------------------------------------------------------------
PART_VIEWS        := $(PART_DIR)/views
PART_VIEW_SOURCE  ?= place
PART_VIEW_CORNERS := slow typ fast
PART_VIEW_LIBS_slow := $(KIT_SLOW_LIB) $(foreach m,$(PART_SRAMS),$(call sram_lib,$(m),$(SRAM_SLOW)))
PART_VIEW_LIBS_typ  := $(KIT_TYP_LIB)  $(foreach m,$(PART_SRAMS),$(call sram_lib,$(m),$(SRAM_TYP)))
PART_VIEW_LIBS_fast := $(KIT_FAST_LIB) $(foreach m,$(PART_SRAMS),$(call sram_lib,$(m),$(SRAM_FAST)))

$(PART_VIEWS)/corr_part.lef: $(PART_DIR)/$(PART_VIEW_SOURCE).odb flow/common/write_views.tcl
	@mkdir -p $(PART_VIEWS) $(PART_DIR)/logs
	@for corner in $(PART_VIEW_CORNERS); do \
	    case $$corner in \
	        slow) libs="$(PART_VIEW_LIBS_slow)";; \
	        typ)  libs="$(PART_VIEW_LIBS_typ)";; \
	        fast) libs="$(PART_VIEW_LIBS_fast)";; \
	    esac; \
	    VIEW_DB=$(PART_DIR)/$(PART_VIEW_SOURCE).odb VIEW_SDC=$(PART_DIR)/$(PART_VIEW_SOURCE).sdc \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(PART_VIEWS) PLATFORM_DIR=$(KIT_PLATFORM) \
	        $(ROUTER) $(ROUTER_FLAGS) flow/common/write_views.tcl > $(PART_DIR)/logs/views_$$corner.log 2>&1 \
	        || { tail -n 20 $(PART_DIR)/logs/views_$$corner.log; echo "$$corner view failed"; exit 1; }; \
	done
	@ls -l $(PART_VIEWS)

.PHONY: part-views
part-views: $(PART_VIEWS)/corr_part.lef

# ----------------------------------------------------------------------------
# Picture and floorplan rules
# ----------------------------------------------------------------------------
PART_PICTURE := doc/images/corr_part_placed.png

$(PART_PICTURE): $(PART_DIR)/place.def flow/common/picture.tcl
	@mkdir -p $(dir $@)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_DIR)/place.def PICTURE_PNG=$@ \
	    PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(corr_part_MACRO_LEFS)" \
	    $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(PART_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(PART_DIR)/logs/picture.log; exit 1; }
	@test $$(stat -c %s $@) -lt 307200 || { echo "$@ is over 300 KB"; rm -f $@; exit 1; }

$(PART_DIR)/place.def: $(PART_DIR)/place.odb

.PHONY: part-picture part-rules
part-picture: $(PART_PICTURE)

PART_RULES_DEF ?= $(PART_DIR)/place.def
part-rules: $(PART_RULES_DEF) $(PART_DIR)/floorplan.def
	$(PYTHON) checks/floorplan_rules.py --level corr_part --def $(PART_RULES_DEF) \
	    --start-def $(PART_DIR)/floorplan.def \
	    --config $(PART_FLOW)/config.mk --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) \
	    $(foreach lef,$(corr_part_MACRO_LEFS),--lef $(lef))
