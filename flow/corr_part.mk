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
# The stock flow's steps of one stage must run in order, also under make -j.
PART_ORFS       = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(abspath $(PART_FLOW)/config.mk) \
                  WORK_HOME=$(abspath $(PART_WORK)) \
                  PART_NETLIST=$(abspath $(PART_NETLIST)) \
                  PART_SDC=$(abspath $(PART_SDC)) \
                  CTS_SKEW_OPTION=$(ROUTER_CTS_SKEW_OPTION) \
                  NUM_CORES=$(NUM_CORES)
PART_STAGE_ENV  = LIB_FILES="$(KIT_SLOW_LIB) $(corr_part_MACRO_LIBS)" \
                  PLATFORM_DIR=$(KIT_PLATFORM) \
                  SCAN_ENABLE_PORT=scan_en \
                  STAGE_DRC_REPORT=$(PART_WORK)/reports/ihp-sg13g2/corr_part/base/5_route_drc.rpt
PART_CHECKS     = flow/common/stage_checks.tcl

PART_FLOORPLAN_INPUTS := $(PART_NETLIST) $(PART_SDC) $(wildcard constraints/corr_part/*.sdc) $(PART_FLOW)/config.mk \
    $(PART_FLOW)/pins.tcl $(PART_FLOW)/macro_place.tcl $(PART_FLOW)/rows.tcl \
    $(PART_FLOW)/pdn.tcl flow/common/tracks.tcl flow/common/layers.tcl \
    flow/common/scan_swap.tcl
PART_GPL_INPUTS   := $(PART_DIR)/floorplan.odb $(PART_FLOW)/config.mk flow/common/scan_stitch.tcl
PART_PLACE_INPUTS := $(PART_DIR)/gpl.odb $(PART_FLOW)/config.mk flow/common/spares.tcl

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
grep -E '^(check|wns|tns|area|util|latency|skew)' $(PART_DIR)/reports/$(1).rpt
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
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
PART_SDC_FILES    := $(sort $(PART_SDC) $(wildcard constraints/corr_part/*.sdc))
PART_CTS_INPUTS   := $(PART_DIR)/place.odb $(PART_FLOW)/config.mk $(PART_FLOW)/pre_cts.tcl $(PART_FLOW)/post_cts.tcl \
    flow/common/spare_flops.tcl $(PART_SDC_FILES)
PART_GRT_INPUTS   := $(PART_DIR)/cts.odb $(PART_FLOW)/config.mk $(PART_FLOW)/port_diodes.tcl flow/common/layers.tcl
PART_ROUTE_INPUTS := $(PART_DIR)/grt.odb $(PART_FLOW)/config.mk flow/common/decap.tcl
PART_GDS          := $(PART_DIR)/corr_part.gds
PART_ROUTE_CHECKS := constraints macros supply scan timing area placement clock routing

$(PART_DIR)/cts.sha256: FORCE $(PART_DIR)/place.odb
	$(call content_stamp,$@,$(PART_CTS_INPUTS),$(NUM_CORES))

$(PART_DIR)/cts.odb: $(PART_DIR)/cts.sha256
	@echo "clock tree: corr_part"
	@mkdir -p $(PART_RESULTS) && cp $(PART_DIR)/place.odb $(PART_RESULTS)/3_place.odb
	@cp $(PART_DIR)/place.sdc $(PART_RESULTS)/3_place.sdc
	@$(PART_ORFS) do-4_1_cts do-4_cts > $(PART_DIR)/logs/cts.log 2>&1 \
	    || { tail -n 40 $(PART_DIR)/logs/cts.log; echo "clock tree failed"; exit 1; }
	@$(call part_export,cts,4_cts.odb,4_cts.sdc)
	@$(call part_check,cts,constraints macros supply scan timing area placement clock,cts)

$(PART_DIR)/grt.sha256: FORCE $(PART_DIR)/cts.odb
	$(call content_stamp,$@,$(PART_GRT_INPUTS),$(NUM_CORES))

$(PART_DIR)/grt.odb: $(PART_DIR)/grt.sha256
	@echo "global route: corr_part"
	@mkdir -p $(PART_RESULTS) && cp $(PART_DIR)/cts.odb $(PART_RESULTS)/4_cts.odb
	@cp $(PART_DIR)/cts.sdc $(PART_RESULTS)/4_cts.sdc
	@$(PART_ORFS) do-5_1_grt > $(PART_DIR)/logs/grt.log 2>&1 \
	    || { tail -n 40 $(PART_DIR)/logs/grt.log; echo "global route failed"; exit 1; }
	@grep -h -E 'Final number of vias|Total wirelength' $(PART_WORK)/logs/ihp-sg13g2/corr_part/base/5_1_grt.log | tail -n 2
	@$(call part_export,grt,5_1_grt.odb,5_1_grt.sdc)
	@$(call part_check,grt,constraints macros supply scan timing area placement clock,grt)

# Detailed routing, fill and the final database. The final DEF and netlist
# are written by the router from its own database, with the parasitics
# extracted at the end.
$(PART_DIR)/route.sha256: FORCE $(PART_DIR)/grt.odb
	$(call content_stamp,$@,$(PART_ROUTE_INPUTS),$(NUM_CORES))

$(PART_DIR)/route.odb: $(PART_DIR)/route.sha256
	@echo "detailed route: corr_part"
	@mkdir -p $(PART_RESULTS) && cp $(PART_DIR)/grt.odb $(PART_RESULTS)/5_1_grt.odb
	@cp $(PART_DIR)/grt.sdc $(PART_RESULTS)/5_1_grt.sdc
	@$(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(PART_DIR)/logs/route.log 2>&1 \
	    || { tail -n 40 $(PART_DIR)/logs/route.log; echo "detailed route failed"; exit 1; }
	@cp $(PART_RESULTS)/6_final.odb $(PART_DIR)/route.odb
	@cp $(PART_RESULTS)/6_final.sdc $(PART_DIR)/route.sdc
	@cp $(PART_RESULTS)/6_final.def $(PART_DIR)/route.def
	@cp $(PART_RESULTS)/6_final.v $(PART_DIR)/route.v
	@cp $(PART_RESULTS)/6_final.spef $(PART_DIR)/route.spef
	@$(call part_check,route,$(PART_ROUTE_CHECKS),route)

$(PART_DIR)/route.def $(PART_DIR)/route.v $(PART_DIR)/route.spef: $(PART_DIR)/route.odb

# The stock merge writes port shapes on the pin purpose alone, and the kit's
# deck counts only drawn metal, so pin_shapes.py copies them onto drawing.
PART_GDS_UNFILLED := $(PART_DIR)/corr_part_unfilled.gds

$(PART_GDS_UNFILLED): $(PART_DIR)/route.odb flow/common/pin_shapes.py
	@echo "gds: corr_part"
	@$(PART_ORFS) do-gds > $(PART_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 40 $(PART_DIR)/logs/gds.log; echo "gds merge failed"; exit 1; }
	@$(or $(PYTHON_EXE),$(PYTHON)) flow/common/pin_shapes.py $(PART_RESULTS)/6_final.gds $@ \
	    > $(PART_DIR)/logs/pin_shapes.log 2>&1 || { cat $(PART_DIR)/logs/pin_shapes.log; rm -f $@; exit 1; }
	@cat $(PART_DIR)/logs/pin_shapes.log

# Density fill, in the GDS alone: the database and everything extracted
# from it stay without fill. The stage reruns when the unfilled GDS, the
# script or the settings change in content.
PART_FILL_INPUTS := $(PART_GDS_UNFILLED) flow/common/fill.py $(PART_FLOW)/fill.toml \
                    $(PART_DIR)/fill_nets.txt $(PART_DIR)/route.def

# The nets that the fill keeps further away from: the clock network and
# the nets of paths under 0.6 ns of setup slack at the slow corner.
$(PART_DIR)/fill_nets.txt: $(PART_DIR)/route.odb flow/common/fill_nets.tcl
	@echo "fill nets: corr_part"
	@FN_LIBS="$(KIT_SLOW_LIB) $(corr_part_MACRO_LIBS)" FN_DB=$(PART_DIR)/route.odb FN_SDC=$(PART_DIR)/route.sdc \
	    FN_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules FN_CAP_SCALE=1.12 FN_SLACK=0.6 FN_OUT=$@ \
	    PLATFORM_DIR=$(KIT_PLATFORM) $(ROUTER) $(ROUTER_FLAGS) flow/common/fill_nets.tcl \
	    > $(PART_DIR)/logs/fill_nets.log 2>&1 \
	    || { tail -n 20 $(PART_DIR)/logs/fill_nets.log; rm -f $@; echo "fill nets failed"; exit 1; }
	@grep '^fill_nets:' $(PART_DIR)/logs/fill_nets.log

$(PART_DIR)/fill.sha256: FORCE $(PART_GDS_UNFILLED) $(PART_DIR)/fill_nets.txt
	$(call content_stamp,$@,$(PART_FILL_INPUTS),)

$(PART_GDS): $(PART_DIR)/fill.sha256
	@echo "fill: corr_part"
	@$(or $(PYTHON_EXE),$(PYTHON)) flow/common/fill.py --gds $(PART_GDS_UNFILLED) --top corr_part \
	    --config $(PART_FLOW)/fill.toml --out $@ --report $(PART_DIR)/fill.txt --jobs $(FILL_JOBS) \
	    --nets $(PART_DIR)/fill_nets.txt --def $(PART_DIR)/route.def \
	    --boxes $(PART_DIR)/fill_boxes.txt > $(PART_DIR)/logs/fill.log 2>&1 || { tail -n 20 $(PART_DIR)/logs/fill.log; rm -f $@; exit 1; }
	@cat $(PART_DIR)/fill.txt

$(PART_DIR)/fill_boxes.txt: $(PART_GDS)

# What the fill does to timing: the routed database extracted with and
# without the fill tiles, one corner a session (flow/common/fill_timing.tcl).
PART_FT_slow  = FT_LIBS="$(KIT_SLOW_LIB) $(corr_part_MACRO_LIBS)" FT_CAP_SCALE=1.12 FT_CHECK=max
PART_FT_fast  = FT_LIBS="$(PART_VIEW_LIBS_fast)" FT_CAP_SCALE=0.88 FT_CHECK=min

$(PART_DIR)/fill_timing_%.txt: $(PART_DIR)/fill_boxes.txt $(PART_DIR)/route.odb flow/common/fill_timing.tcl
	@echo "fill timing: corr_part $*"
	@$(PART_FT_$*) FT_DB=$(PART_DIR)/route.odb FT_SDC=$(PART_DIR)/route.sdc \
	    FT_BOXES=$(PART_DIR)/fill_boxes.txt FT_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules \
	    FT_OUT=$(PART_DIR)/fill_timing_$* FT_PATHS=20 PLATFORM_DIR=$(KIT_PLATFORM) \
	    $(ROUTER) $(ROUTER_FLAGS) flow/common/fill_timing.tcl > $(PART_DIR)/logs/fill_timing_$*.log 2>&1 \
	    || { tail -n 20 $(PART_DIR)/logs/fill_timing_$*.log; echo "fill timing failed"; exit 1; }
	@head -n 2 $@

.PHONY: part-cts part-grt part-route part-gds part-fill part-fill-timing
part-fill-timing: $(PART_DIR)/fill_timing_slow.txt $(PART_DIR)/fill_timing_fast.txt
part-cts: $(PART_DIR)/cts.odb
part-grt: $(PART_DIR)/grt.odb
part-route: $(PART_DIR)/route.odb
part-gds: $(PART_GDS)
part-fill: $(PART_GDS)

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
# Each corner's Liberty view is written in a session of its own, from the
# routed database and its extracted parasitics at that corner's RC. The
# netlist and constraints of the routed block go beside them.
PART_VIEWS        := $(PART_DIR)/views
PART_VIEW_SOURCE  ?= route
PART_VIEW_CORNERS := slow typ fast
PART_VIEW_LIBS_slow := $(KIT_SLOW_LIB) $(foreach m,$(PART_SRAMS),$(call sram_lib,$(m),$(SRAM_SLOW)))
PART_VIEW_LIBS_typ  := $(KIT_TYP_LIB)  $(foreach m,$(PART_SRAMS),$(call sram_lib,$(m),$(SRAM_TYP)))
PART_VIEW_LIBS_fast := $(KIT_FAST_LIB) $(foreach m,$(PART_SRAMS),$(call sram_lib,$(m),$(SRAM_FAST)))
PART_VIEW_RC_slow   := 1.12
PART_VIEW_RC_typ    := 1
PART_VIEW_RC_fast   := 0.88
PART_VIEW_SPEF      := $(if $(filter route,$(PART_VIEW_SOURCE)),$(PART_DIR)/route.spef)

$(PART_VIEWS)/corr_part.lef: $(PART_DIR)/$(PART_VIEW_SOURCE).odb $(PART_VIEW_SPEF) flow/common/write_views.tcl
	@mkdir -p $(PART_VIEWS) $(PART_DIR)/logs
	@for corner in $(PART_VIEW_CORNERS); do \
	    case $$corner in \
	        slow) libs="$(PART_VIEW_LIBS_slow)"; rc=$(PART_VIEW_RC_slow);; \
	        typ)  libs="$(PART_VIEW_LIBS_typ)";  rc=$(PART_VIEW_RC_typ);; \
	        fast) libs="$(PART_VIEW_LIBS_fast)"; rc=$(PART_VIEW_RC_fast);; \
	    esac; \
	    VIEW_DB=$(PART_DIR)/$(PART_VIEW_SOURCE).odb VIEW_SDC=$(PART_DIR)/$(PART_VIEW_SOURCE).sdc \
	    VIEW_SPEF=$(PART_VIEW_SPEF) VIEW_CAP_SCALE=$$rc \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(PART_VIEWS) PLATFORM_DIR=$(KIT_PLATFORM) \
	        $(ROUTER) $(ROUTER_FLAGS) flow/common/write_views.tcl > $(PART_DIR)/logs/views_$$corner.log 2>&1 \
	        || { tail -n 20 $(PART_DIR)/logs/views_$$corner.log; echo "$$corner view failed"; exit 1; }; \
	done
	@cp $(PART_DIR)/$(PART_VIEW_SOURCE).v $(PART_VIEWS)/corr_part.v
	@cp $(PART_DIR)/$(PART_VIEW_SOURCE).sdc $(PART_VIEWS)/corr_part.sdc
	@ls -l $(PART_VIEWS)

.PHONY: part-views
part-views: $(PART_VIEWS)/corr_part.lef

# ----------------------------------------------------------------------------
# Picture and floorplan rules
# ----------------------------------------------------------------------------
PART_PICTURE := doc/images/corr_part_placed.png

$(PART_PICTURE): $(PART_DIR)/place.def flow/common/picture.tcl flow/common/mark_picture.py
	@mkdir -p $(dir $@)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_DIR)/place.def PICTURE_PNG=$@ PICTURE_DIE=1 \
	    PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(corr_part_MACRO_LEFS)" \
	    $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(PART_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(PART_DIR)/logs/picture.log; exit 1; }
	@$(PYTHON) flow/common/mark_picture.py --png $@ --def $(PART_DIR)/place.def
	@test $$(stat -c %s $@) -lt 307200 || { echo "$@ is over 300 KB"; rm -f $@; exit 1; }

$(PART_DIR)/place.def: $(PART_DIR)/place.odb

PART_ROUTED_PICTURE := doc/images/corr_part_routed.png

$(PART_ROUTED_PICTURE): $(PART_DIR)/route.def flow/common/picture.tcl
	@mkdir -p $(dir $@)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_DIR)/route.def PICTURE_PNG=$@ PICTURE_NETS=1 PICTURE_RESOLUTION=2.5 \
	    PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(corr_part_MACRO_LEFS)" \
	    $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(PART_DIR)/logs/picture_routed.log 2>&1 \
	    || { tail -n 20 $(PART_DIR)/logs/picture_routed.log; exit 1; }
	@test $$(stat -c %s $@) -lt 307200 || { echo "$@ is over 300 KB"; rm -f $@; exit 1; }

.PHONY: part-picture part-rules
part-picture: $(PART_PICTURE) $(PART_ROUTED_PICTURE)

PART_RULES_DEF ?= $(PART_DIR)/place.def
part-rules: $(PART_RULES_DEF) $(PART_DIR)/floorplan.def
	$(PYTHON) checks/floorplan_rules.py --level corr_part --def $(PART_RULES_DEF) \
	    --start-def $(PART_DIR)/floorplan.def \
	    --config $(PART_FLOW)/config.mk --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) \
	    $(foreach lef,$(corr_part_MACRO_LEFS),--lef $(lef))
