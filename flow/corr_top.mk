# ============================================================================
# corr_top.mk  -  synthesis, floorplan and placement of corr_top
# ============================================================================

include tools/tools.mk

TOP_DIR     := $(BUILD)/corr_top
TOP_FLOW    := flow/corr_top
TOP_CORES   ?= 4
TOP_SRAMS   := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
OPENROAD    ?= openroad

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
TOP_PART_VIEWS    ?= $(BUILD)/corr_part/views
TOP_PART_LEF      ?= $(TOP_PART_VIEWS)/corr_part.lef
TOP_PART_LIB_SLOW ?= $(TOP_PART_VIEWS)/corr_part_slow.lib
TOP_PART_LIB_FAST ?= $(TOP_PART_VIEWS)/corr_part_fast.lib

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
TOP_SDC ?= constraints/corr_top/flow.sdc

corr_top_TOP        := corr_top
corr_top_RTL        ?= $(sort $(wildcard rtl/*.sv))
corr_top_SDC        ?= $(TOP_SDC)
corr_top_SDC_DIRS   ?= /opt/signoff constraints/corr_top
corr_top_BLACKBOXES := corr_part
corr_top_MACRO_LIBS  = $(foreach m,$(TOP_SRAMS),$(call sram_lib,$(m),$(SRAM_SLOW))) $(TOP_PART_LIB_SLOW)
corr_top_MACRO_LEFS  = $(foreach m,$(TOP_SRAMS),$(call sram_lef,$(m))) $(TOP_PART_LEF)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The rule takes the thread count when it is made, so this level's count is
# set around it.
TOP_OTHER_THREADS := $(SYNTH_THREADS)
SYNTH_THREADS     := $(TOP_CORES)
$(eval $(call synth_rule,corr_top))
SYNTH_THREADS     := $(TOP_OTHER_THREADS)
TOP_NETLIST       := $(corr_top_NETLIST)

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

TOP_EARLY_DB := $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage runs the stock flow's steps on the router from the previous
# stage's database under $(TOP_DIR), and leaves its own database, DEF,
# netlist and constraints there. A stage reruns when the content of its
# inputs changes.
TOP_WORK         := $(TOP_DIR)/orfs
TOP_RESULTS      := $(TOP_WORK)/results/ihp-sg13g2/corr_top/base
TOP_ROUTER_FLAGS  = -no_init -no_splash -threads $(TOP_CORES) -exit
TOP_ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                    WORK_HOME=$(abspath $(TOP_WORK)) \
                    TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
                    TOP_SDC=$(abspath $(TOP_SDC)) \
                    PART_LEF=$(abspath $(TOP_PART_LEF)) \
                    PART_LIB_SLOW=$(abspath $(TOP_PART_LIB_SLOW)) \
                    PART_LIB_FAST=$(abspath $(TOP_PART_LIB_FAST)) \
                    NUM_CORES=$(TOP_CORES)
TOP_STAGE_ENV     = LIB_FILES="$(KIT_SLOW_LIB) $(corr_top_MACRO_LIBS)" \
                    PLATFORM_DIR=$(KIT_PLATFORM) SCAN_ENABLE_PORT=scan_en
TOP_CHECKS        = flow/common/stage_checks.tcl

TOP_VIEW_INPUTS       := $(TOP_PART_LEF) $(TOP_PART_LIB_SLOW) $(TOP_PART_LIB_FAST)
TOP_SDC_FILES         := $(sort $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc))
TOP_FLOORPLAN_INPUTS  := flow/corr_top.mk $(TOP_NETLIST) $(TOP_SDC_FILES) $(TOP_VIEW_INPUTS) $(TOP_FLOW)/config.mk \
    $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/rows.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/taps.tcl \
    $(TOP_FLOW)/layers.tcl flow/common/tracks.tcl flow/common/scan_swap.tcl
TOP_GPL_INPUTS        := $(TOP_DIR)/floorplan.odb $(TOP_SDC_FILES) $(TOP_FLOW)/config.mk $(TOP_FLOW)/pins.tcl \
    $(TOP_FLOW)/scan.tcl flow/common/scan_stitch.tcl
TOP_PLACE_INPUTS      := $(TOP_DIR)/gpl.odb $(TOP_SDC_FILES) $(TOP_FLOW)/config.mk $(TOP_FLOW)/repair.tcl

# $(call top_export,STAGE,ORFS_ODB) keeps a stage's database, its
# constraints, a DEF and a netlist under $(TOP_DIR). The scan swap rebuilds
# every flop, which drops the exceptions bound to them from the constraints
# that the flow writes back, so each stage reads the project's own file again.
define top_export
cp $(TOP_RESULTS)/$(2) $(TOP_DIR)/$(1).odb
echo "source $(abspath $(TOP_SDC))" > $(TOP_DIR)/$(1).sdc
STAGE_DB=$(TOP_DIR)/$(1).odb STAGE_DEF=$(TOP_DIR)/$(1).def STAGE_NETLIST=$(TOP_DIR)/$(1).v \
    $(ROUTER) $(TOP_ROUTER_FLAGS) flow/common/export_stage.tcl > $(TOP_DIR)/logs/$(1)_export.log 2>&1 \
    || { tail -n 20 $(TOP_DIR)/logs/$(1)_export.log; exit 1; }
endef

# $(call top_check,STAGE,CHECKS) runs the stage's own checks and fails on a miss.
define top_check
STAGE=$(1) STAGE_DB=$(TOP_DIR)/$(1).odb STAGE_SDC=$(TOP_DIR)/$(1).sdc \
    STAGE_REPORT=$(TOP_DIR)/reports/$(1).rpt STAGE_CHECKS="$(2)" $(TOP_STAGE_ENV) \
    $(ROUTER) $(TOP_ROUTER_FLAGS) -log $(TOP_DIR)/logs/$(1)_checks.log $(TOP_CHECKS) \
    > /dev/null 2>&1 || { grep -E '^(check|Error|ERROR)' $(TOP_DIR)/logs/$(1)_checks.log; \
    rm -f $(TOP_DIR)/$(1).odb; echo "$(1) checks failed"; exit 1; }
$(PYTHON) flow/common/scan_log.py $(TOP_DIR)/logs/$(1)_checks.log || { rm -f $(TOP_DIR)/$(1).odb; exit 1; }
grep -E '^(check|wns|tns|area|util)' $(TOP_DIR)/reports/$(1).rpt
endef

$(TOP_DIR)/floorplan.sha256: FORCE $(TOP_NETLIST)
	$(call content_stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(TOP_CORES))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha256
	@echo "floorplan: corr_top"
	@rm -rf $(TOP_WORK) && mkdir -p $(TOP_RESULTS) $(TOP_DIR)/logs $(TOP_DIR)/reports
	@cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	@echo "source $(abspath $(TOP_SDC))" > $(TOP_RESULTS)/1_2_yosys.sdc
	@$(TOP_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc > $(TOP_DIR)/logs/floorplan.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/logs/floorplan.log; echo "floorplan failed"; exit 1; }
	@$(call top_export,floorplan,2_floorplan.odb)
	@$(call top_check,floorplan,macros supply area)

$(TOP_DIR)/gpl.sha256: FORCE $(TOP_DIR)/floorplan.odb
	$(call content_stamp,$@,$(TOP_GPL_INPUTS),$(TOP_CORES))

$(TOP_DIR)/gpl.odb: $(TOP_DIR)/gpl.sha256
	@echo "global placement: corr_top"
	@mkdir -p $(TOP_RESULTS) && cp $(TOP_DIR)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	@cp $(TOP_DIR)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	@$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	    > $(TOP_DIR)/logs/gpl.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/logs/gpl.log; echo "global placement failed"; exit 1; }
	@$(call top_export,gpl,3_3_place_gp.odb)
	@$(call top_check,gpl,constraints macros supply scan timing area)

$(TOP_DIR)/place.sha256: FORCE $(TOP_DIR)/gpl.odb
	$(call content_stamp,$@,$(TOP_PLACE_INPUTS),$(TOP_CORES))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha256
	@echo "detailed placement: corr_top"
	@mkdir -p $(TOP_RESULTS) && cp $(TOP_DIR)/gpl.odb $(TOP_RESULTS)/3_3_place_gp.odb
	@cp $(TOP_DIR)/gpl.sdc $(TOP_RESULTS)/2_floorplan.sdc
	@$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	    > $(TOP_DIR)/logs/place.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/logs/place.log; echo "detailed placement failed"; exit 1; }
	@$(call top_export,place,3_place.odb)
	@$(call top_check,place,constraints macros supply scan timing area placement wns)

.PHONY: top-floorplan top-gpl top-place
top-floorplan: $(TOP_DIR)/floorplan.odb
top-gpl: $(TOP_DIR)/gpl.odb
top-place: $(TOP_DIR)/place.odb

$(TOP_DIR)/floorplan.def: $(TOP_DIR)/floorplan.odb
$(TOP_DIR)/gpl.def $(TOP_DIR)/gpl.v: $(TOP_DIR)/gpl.odb
$(TOP_DIR)/place.def $(TOP_DIR)/place.v: $(TOP_DIR)/place.odb

# ----------------------------------------------------------------------------
# Picture and floorplan rules
# ----------------------------------------------------------------------------
TOP_PICTURE := doc/images/corr_top_placed.png
TOP_LEFS     = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(corr_top_MACRO_LEFS)

$(TOP_PICTURE): $(TOP_DIR)/place.def $(TOP_FLOW)/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	    PICTURE_LEFS="$(TOP_LEFS)" \
	    $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/picture.log; exit 1; }
	@test $$(stat -c %s $@) -lt 307200 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: top-picture top-rules
top-picture: $(TOP_PICTURE)

TOP_RULES_DEF ?= $(TOP_DIR)/place.def
top-rules: $(TOP_RULES_DEF)
	$(PYTHON) checks/floorplan_rules_top.py --def $(TOP_RULES_DEF) \
	    --config $(TOP_FLOW)/config.mk --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) \
	    $(foreach lef,$(corr_top_MACRO_LEFS),--lef $(lef))
