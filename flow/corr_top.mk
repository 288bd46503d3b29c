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
TOP_PART_GDS      ?= $(BUILD)/corr_part/corr_part.gds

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

# The stamp reads the partition's views, so they must exist before it.
$(corr_top_SYNTH_DIR)/inputs.sha256: $(TOP_PART_LEF)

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
# The stock flow's steps of one stage must run in order, also under make -j.
TOP_ORFS          = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                    WORK_HOME=$(abspath $(TOP_WORK)) \
                    TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
                    TOP_SDC=$(abspath $(TOP_SDC)) \
                    PART_LEF=$(abspath $(TOP_PART_LEF)) \
                    PART_LIB_SLOW=$(abspath $(TOP_PART_LIB_SLOW)) \
                    PART_LIB_FAST=$(abspath $(TOP_PART_LIB_FAST)) \
                    PART_GDS=$(abspath $(TOP_PART_GDS)) \
                    CTS_SKEW_OPTION=$(ROUTER_CTS_SKEW_OPTION) \
                    NUM_CORES=$(TOP_CORES)
TOP_STAGE_ENV     = LIB_FILES="$(KIT_SLOW_LIB) $(corr_top_MACRO_LIBS)" \
                    PLATFORM_DIR=$(KIT_PLATFORM) SCAN_ENABLE_PORT=scan_en \
                    STAGE_DRC_REPORT=$(TOP_DRC_REPORT)
TOP_DRC_REPORT    = $(TOP_WORK)/reports/ihp-sg13g2/corr_top/base/5_route_drc.rpt
TOP_CHECKS        = flow/common/stage_checks.tcl

TOP_VIEW_INPUTS       := $(TOP_PART_LEF) $(TOP_PART_LIB_SLOW) $(TOP_PART_LIB_FAST)
TOP_SDC_FILES         := $(sort $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc))
TOP_FLOORPLAN_INPUTS  := flow/corr_top.mk $(TOP_NETLIST) $(TOP_SDC_FILES) $(TOP_VIEW_INPUTS) $(TOP_FLOW)/config.mk \
    $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/rows.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/taps.tcl \
    $(TOP_FLOW)/post_pdn.tcl $(TOP_FLOW)/grid_vias.tcl \
    $(TOP_FLOW)/layers.tcl flow/common/tracks.tcl flow/common/scan_swap.tcl
TOP_GPL_INPUTS        := $(TOP_DIR)/floorplan.odb $(TOP_SDC_FILES) $(TOP_FLOW)/config.mk $(TOP_FLOW)/pins.tcl \
    $(TOP_FLOW)/scan.tcl flow/common/scan_stitch.tcl
TOP_PLACE_INPUTS      := $(TOP_DIR)/gpl.odb $(TOP_SDC_FILES) $(TOP_FLOW)/config.mk $(TOP_FLOW)/repair.tcl \
    flow/common/spares.tcl
TOP_CTS_INPUTS        := $(TOP_DIR)/place.odb $(TOP_SDC_FILES) $(TOP_VIEW_INPUTS) $(TOP_FLOW)/config.mk \
    $(TOP_FLOW)/trunk.tcl $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/clock_report.tcl $(TOP_FLOW)/view_latency.tcl
TOP_GRT_INPUTS        := $(TOP_DIR)/cts.odb $(TOP_SDC_FILES) $(TOP_FLOW)/config.mk $(TOP_FLOW)/diodes.tcl \
    $(TOP_FLOW)/layers.tcl
TOP_ROUTE_INPUTS      := $(TOP_DIR)/grt.odb $(TOP_SDC_FILES) $(TOP_FLOW)/config.mk flow/common/decap.tcl

# $(call top_export,STAGE,ORFS_ODB) keeps a stage's database, its
# constraints, a DEF and a netlist under $(TOP_DIR). The scan swap rebuilds
# every flop, which drops the exceptions bound to them from the constraints
# that the flow writes back, so each stage reads the project's own file again.
# From the clock tree on, that file is read with the tree marked as built and
# the clocks propagated.
top_clocked_sdc = $(if $(filter cts grt route final,$(1)),set ::clock_tree_built 1\n)source $(abspath $(TOP_SDC))$(if $(filter cts grt route final,$(1)),\nset_propagated_clock [all_clocks])

define top_export
cp $(TOP_RESULTS)/$(2) $(TOP_DIR)/$(1).odb
printf '$(call top_clocked_sdc,$(1))\n' > $(TOP_DIR)/$(1).sdc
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

# $(call top_clock_report,STAGE) reports the core clock's insertion delay,
# the partitions' registers through their view's latency and the interface
# registers' balance at the slow corner, and fails on a miss of either limit.
# The routed stage is read with the parasitics that its checks extracted.
TOP_PART_VIEW_OFFSET := $(shell sed -n 's/^export TOP_PART_VIEW_OFFSET *= *//p' $(TOP_FLOW)/config.mk)
TOP_CLOCK_ENV = CLOCK_LIBS="$(KIT_SLOW_LIB) $(corr_top_MACRO_LIBS)" CLOCK_CORNER=slow \
                CLOCK_PART_LIB=$(TOP_PART_LIB_SLOW) CLOCK_INSERTION_CAP=5.1 CLOCK_INTERFACE_LIMIT=0.3 \
                CLOCK_PART_OFFSET=$(TOP_PART_VIEW_OFFSET) \
                PLATFORM_DIR=$(KIT_PLATFORM)

define top_clock_report
CLOCK_DB=$(TOP_DIR)/$(1).odb CLOCK_SDC=$(TOP_DIR)/$(1).sdc CLOCK_REPORT=$(TOP_DIR)/reports/$(1)_clock.rpt \
    $(if $(filter route eco,$(1)),CLOCK_SPEF=$(TOP_DIR)/reports/$(1).spef) \
    $(TOP_CLOCK_ENV) $(ROUTER) $(TOP_ROUTER_FLAGS) $(TOP_FLOW)/clock_report.tcl \
    > $(TOP_DIR)/logs/$(1)_clock.log 2>&1 \
    || { tail -n 20 $(TOP_DIR)/logs/$(1)_clock.log; rm -f $(TOP_DIR)/$(1).odb; echo "$(1) clock report failed"; exit 1; }
grep -E '^(clock|check)' $(TOP_DIR)/reports/$(1)_clock.rpt
endef

$(TOP_DIR)/cts.sha256: FORCE $(TOP_DIR)/place.odb
	$(call content_stamp,$@,$(TOP_CTS_INPUTS),$(TOP_CORES))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sha256
	@echo "clock tree: corr_top"
	@mkdir -p $(TOP_RESULTS) && cp $(TOP_DIR)/place.odb $(TOP_RESULTS)/3_place.odb
	@cp $(TOP_DIR)/place.sdc $(TOP_RESULTS)/3_place.sdc
	@$(TOP_ORFS) do-4_1_cts do-4_cts > $(TOP_DIR)/logs/cts.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/logs/cts.log; echo "clock tree failed"; exit 1; }
	@grep -E '^(trunk|port clock)' $(TOP_DIR)/logs/cts.log
	@$(call top_export,cts,4_cts.odb)
	@$(call top_check,cts,constraints macros supply scan timing area placement wns)
	@$(call top_clock_report,cts)

$(TOP_DIR)/grt.sha256: FORCE $(TOP_DIR)/cts.odb
	$(call content_stamp,$@,$(TOP_GRT_INPUTS),$(TOP_CORES))

$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.sha256
	@echo "global route: corr_top"
	@mkdir -p $(TOP_RESULTS) && cp $(TOP_DIR)/cts.odb $(TOP_RESULTS)/4_cts.odb
	@cp $(TOP_DIR)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	@$(TOP_ORFS) do-5_1_grt > $(TOP_DIR)/logs/grt.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/logs/grt.log; echo "global route failed"; exit 1; }
	@grep -h -E '^diodes|^Total  |GRT-9011|worst slack' $(TOP_DIR)/logs/grt.log
	@$(call top_export,grt,5_1_grt.odb)
	@$(call top_check,grt,constraints macros supply scan timing area placement)
	@$(call top_clock_report,grt)

# Detailed routing, fill and the final database. The final DEF and netlist
# are written by the router from its own database, with the parasitics
# extracted at the end.
$(TOP_DIR)/route.sha256: FORCE $(TOP_DIR)/grt.odb
	$(call content_stamp,$@,$(TOP_ROUTE_INPUTS),$(TOP_CORES))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sha256
	@echo "detailed route: corr_top"
	@mkdir -p $(TOP_RESULTS) && cp $(TOP_DIR)/grt.odb $(TOP_RESULTS)/5_1_grt.odb
	@cp $(TOP_DIR)/grt.sdc $(TOP_RESULTS)/5_1_grt.sdc
	@$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(TOP_DIR)/logs/route.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/logs/route.log; echo "detailed route failed"; exit 1; }
	@cp $(TOP_RESULTS)/6_final.odb $(TOP_DIR)/route.odb
	@printf '$(call top_clocked_sdc,route)\n' > $(TOP_DIR)/route.sdc
	@cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/route.def
	@cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/route.v
	@$(call top_check,route,constraints macros supply scan timing area placement routing)
	@$(call top_clock_report,route)

$(TOP_DIR)/route.def $(TOP_DIR)/route.v: $(TOP_DIR)/route.odb

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# The flow repairs slew and capacitance on its own parasitics, on which a
# long detour can still pass. This stage extracts the routed top as sign-off
# does, repairs what breaks a limit there, routes the change and extracts
# again. Its database is the one that is streamed and signed off.
TOP_ECO_INPUTS := $(TOP_DIR)/route.odb flow/corr_top.mk $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/layers.tcl $(TOP_FLOW)/config.mk
TOP_ECO_ENV     = ECO_LIBS="$(KIT_SLOW_LIB) $(corr_top_MACRO_LIBS)" ECO_DB=$(TOP_DIR)/route.odb \
                  ECO_SDC=$(TOP_DIR)/route.sdc ECO_OUT=$(TOP_DIR)/eco ECO_CAP_SCALE=1.12 \
                  ECO_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules ECO_LAYERS_TCL=$(TOP_FLOW)/layers.tcl \
                  ECO_FAST_LIBS="$(KIT_FAST_LIB) $(foreach m,$(TOP_SRAMS),$(call sram_lib,$(m),$(SRAM_FAST))) $(TOP_PART_LIB_FAST)" \
                  ECO_FAST_CAP_SCALE=0.88 ECO_HOLD_MARGIN=0.1 ECO_REGISTER_HOLD_MARGIN=0.05 ECO_REGISTER_SETUP_MARGIN=0.15 \
                  ECO_REGISTER_DELAY_CELL=sg13g2_buf_1 ECO_DELAY_CELL=sg13g2_dlygate4sd1_1 \
                  ECO_BUFFER=sg13g2_buf_4 ECO_SETUP_MARGIN=0.05 ECO_FILL_CELLS="$(TOP_FILL_CELLS)" \
                  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 PLATFORM_DIR=$(KIT_PLATFORM)
TOP_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS *= *//p' $(TOP_FLOW)/config.mk)

$(TOP_DIR)/eco.sha256: FORCE $(TOP_DIR)/route.odb
	$(call content_stamp,$@,$(TOP_ECO_INPUTS),$(TOP_CORES))

# Private, so that the route stage, built as its prerequisite, keeps its own.
$(TOP_DIR)/eco.odb: private TOP_DRC_REPORT = $(TOP_DIR)/eco_drc.rpt
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sha256
	@echo "routed repair: corr_top"
	@$(TOP_ECO_ENV) $(ROUTER) $(TOP_ROUTER_FLAGS) $(TOP_FLOW)/eco.tcl > $(TOP_DIR)/logs/eco.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/logs/eco.log; rm -f $(TOP_DIR)/eco.odb; echo "routed repair failed"; exit 1; }
	@grep -E '^eco:' $(TOP_DIR)/logs/eco.log
	@cp $(TOP_DIR)/route.sdc $(TOP_DIR)/eco.sdc
	@$(call top_check,eco,constraints macros supply scan timing area placement routing)
	@$(call top_clock_report,eco)

$(TOP_DIR)/eco.def $(TOP_DIR)/eco.v: $(TOP_DIR)/eco.odb

# The stock merge writes port shapes on the pin purpose alone, and the kit's
# deck counts only drawn metal, so pin_shapes.py copies them onto drawing.
# The merge takes the partition's filled GDS.
TOP_GDS          := $(TOP_DIR)/corr_top.gds
TOP_GDS_UNFILLED := $(TOP_DIR)/corr_top_unfilled.gds

$(TOP_GDS_UNFILLED): $(TOP_DIR)/eco.odb flow/common/pin_shapes.py $(TOP_PART_GDS)
	@echo "gds: corr_top"
	@cp $(TOP_DIR)/eco.odb $(TOP_RESULTS)/6_final.odb
	@cp $(TOP_DIR)/eco.def $(TOP_RESULTS)/6_final.def
	@$(TOP_ORFS) do-gds > $(TOP_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/logs/gds.log; echo "gds merge failed"; exit 1; }
	@$(PYTHON_EXE) flow/common/pin_shapes.py $(TOP_RESULTS)/6_final.gds $@ \
	    > $(TOP_DIR)/logs/pin_shapes.log 2>&1 || { cat $(TOP_DIR)/logs/pin_shapes.log; rm -f $@; exit 1; }
	@cat $(TOP_DIR)/logs/pin_shapes.log

# Density fill of the top's own area, in the GDS alone. It stays out of the
# partitions and SRAMs, and checks that the top's TopMetal2 straps over each
# partition lie in the channels that the partition's fill keeps free.
TOP_FILL_INPUTS := $(TOP_GDS_UNFILLED) flow/common/fill.py $(TOP_FLOW)/fill.toml flow/corr_part/fill.toml \
                   $(TOP_DIR)/fill_nets.txt $(TOP_DIR)/eco.def

# The nets that the fill keeps further away from: the clock network and
# the nets of paths under 0.6 ns of setup slack at the slow corner.
$(TOP_DIR)/fill_nets.txt: $(TOP_DIR)/eco.odb flow/common/fill_nets.tcl
	@echo "fill nets: corr_top"
	@FN_LIBS="$(KIT_SLOW_LIB) $(corr_top_MACRO_LIBS)" FN_DB=$(TOP_DIR)/eco.odb FN_SDC=$(TOP_DIR)/eco.sdc \
	    FN_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules FN_CAP_SCALE=1.12 FN_SLACK=0.6 FN_OUT=$@ \
	    PLATFORM_DIR=$(KIT_PLATFORM) $(ROUTER) $(TOP_ROUTER_FLAGS) flow/common/fill_nets.tcl \
	    > $(TOP_DIR)/logs/fill_nets.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/fill_nets.log; rm -f $@; echo "fill nets failed"; exit 1; }
	@grep '^fill_nets:' $(TOP_DIR)/logs/fill_nets.log

$(TOP_DIR)/fill.sha256: FORCE $(TOP_GDS_UNFILLED) $(TOP_DIR)/fill_nets.txt
	$(call content_stamp,$@,$(TOP_FILL_INPUTS),)

$(TOP_GDS): $(TOP_DIR)/fill.sha256
	@echo "fill: corr_top"
	@$(PYTHON_EXE) flow/common/fill.py --gds $(TOP_GDS_UNFILLED) --top corr_top \
	    --config $(TOP_FLOW)/fill.toml --out $@ --report $(TOP_DIR)/fill.txt --jobs $(FILL_JOBS) \
	    --nets $(TOP_DIR)/fill_nets.txt --def $(TOP_DIR)/eco.def \
	    --boxes $(TOP_DIR)/fill_boxes.txt > $(TOP_DIR)/logs/fill.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/fill.log; rm -f $@; exit 1; }
	@cat $(TOP_DIR)/fill.txt

$(TOP_DIR)/fill_boxes.txt: $(TOP_GDS)

# What the fill does to timing: the routed database extracted with and
# without the top's fill tiles, one corner a session, the partitions as
# their timing views (flow/common/fill_timing.tcl).
TOP_FT_slow  = FT_LIBS="$(KIT_SLOW_LIB) $(corr_top_MACRO_LIBS)" FT_CAP_SCALE=1.12 FT_CHECK=max
TOP_FT_fast  = FT_LIBS="$(KIT_FAST_LIB) $(foreach m,$(TOP_SRAMS),$(call sram_lib,$(m),$(SRAM_FAST))) $(TOP_PART_LIB_FAST)" \
               FT_CAP_SCALE=0.88 FT_CHECK=min

$(TOP_DIR)/fill_timing_%.txt: $(TOP_DIR)/fill_boxes.txt $(TOP_DIR)/eco.odb flow/common/fill_timing.tcl
	@echo "fill timing: corr_top $*"
	@$(TOP_FT_$*) FT_DB=$(TOP_DIR)/eco.odb FT_SDC=$(TOP_DIR)/eco.sdc \
	    FT_BOXES=$(TOP_DIR)/fill_boxes.txt FT_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules \
	    FT_OUT=$(TOP_DIR)/fill_timing_$* FT_PATHS=20 PLATFORM_DIR=$(KIT_PLATFORM) \
	    $(ROUTER) $(TOP_ROUTER_FLAGS) flow/common/fill_timing.tcl > $(TOP_DIR)/logs/fill_timing_$*.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/fill_timing_$*.log; echo "fill timing failed"; exit 1; }
	@head -n 2 $@

# Picture of the fill at u_part0's south edge over the spine, Metal4 drawn
# and filler (generated; committed as doc/images/fill_detail.png).
top-fill-picture: $(TOP_GDS)
	$(PYTHON_EXE) flow/common/fill_picture.py --gds $(TOP_GDS) --top corr_top \
	    --window 1560 1440 1720 1560 --layers 50/0,50/2,50/22 --out doc/images/fill_detail.png

.PHONY: top-floorplan top-gpl top-place top-cts top-grt top-route top-eco top-gds top-fill top-fill-timing top-fill-picture
top-fill-timing: $(TOP_DIR)/fill_timing_slow.txt $(TOP_DIR)/fill_timing_fast.txt
top-floorplan: $(TOP_DIR)/floorplan.odb
top-gpl: $(TOP_DIR)/gpl.odb
top-place: $(TOP_DIR)/place.odb
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-gds: $(TOP_GDS)
top-fill: $(TOP_GDS)

$(TOP_DIR)/floorplan.def: $(TOP_DIR)/floorplan.odb
$(TOP_DIR)/gpl.def $(TOP_DIR)/gpl.v: $(TOP_DIR)/gpl.odb
$(TOP_DIR)/place.def $(TOP_DIR)/place.v: $(TOP_DIR)/place.odb
$(TOP_DIR)/cts.def $(TOP_DIR)/cts.v: $(TOP_DIR)/cts.odb

# ----------------------------------------------------------------------------
# Picture and floorplan rules
# ----------------------------------------------------------------------------
TOP_PICTURE := doc/images/corr_top_placed.png
TOP_LEFS     = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(corr_top_MACRO_LEFS)

$(TOP_PICTURE): $(TOP_DIR)/place.def $(TOP_FLOW)/picture.tcl flow/common/mark_picture.py
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 PICTURE_DIE=1 \
	    PICTURE_LEFS="$(TOP_LEFS)" \
	    $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/picture.log; exit 1; }
	$(PYTHON) flow/common/mark_picture.py --png $@ --def $(TOP_DIR)/place.def
	@test $$(stat -c %s $@) -lt 307200 || { echo "$@ is over 300 KB"; exit 1; }

TOP_ROUTED_PICTURE := doc/images/corr_top_routed.png

$(TOP_ROUTED_PICTURE): $(TOP_DIR)/eco.def $(TOP_FLOW)/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/eco.def PICTURE_PNG=$@ PICTURE_WIDTH=850 \
	    PICTURE_LEFS="$(TOP_LEFS)" \
	    $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/routed_picture.log; exit 1; }
	@test $$(stat -c %s $@) -lt 307200 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: top-picture top-routed-picture top-rules
top-picture: $(TOP_PICTURE)
top-routed-picture: $(TOP_ROUTED_PICTURE)

TOP_RULES_DEF  ?= $(TOP_DIR)/place.def
TOP_RULES_USED ?=
top-rules: $(TOP_RULES_DEF)
	$(PYTHON) checks/floorplan_rules_top.py --def $(TOP_RULES_DEF) $(if $(TOP_RULES_USED),--used-groups $(TOP_RULES_USED)) \
	    --config $(TOP_FLOW)/config.mk --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) \
	    $(foreach lef,$(corr_top_MACRO_LEFS),--lef $(lef))
