# ============================================================================
# views.mk  -  hand-off views of both routed levels
# ============================================================================

include tools/tools.mk

VIEWS_DIR      := $(BUILD)/views
VIEWS_WORK     := $(VIEWS_DIR)/work
VIEW_PART_DIR  := $(BUILD)/corr_part
VIEW_TOP_DIR   := $(BUILD)/corr_top
VIEW_PART      := $(VIEWS_DIR)/corr_part
VIEW_TOP       := $(VIEWS_DIR)/corr_top
VIEW_CORNERS   := slow typ fast
VIEW_MODES     := func shift bist

# Capacitance scale of each corner on the nominal extraction, and the role
# name by which the top's constraints scale the neighbours' clock latency
VIEW_CAP_slow  := 1.12
VIEW_CAP_typ   := 1
VIEW_CAP_fast  := 0.88
VIEW_ROLE_slow := slow
VIEW_ROLE_typ  := typical
VIEW_ROLE_fast := fast

# Libraries of each corner, kit cells and SRAMs
VIEW_KIT_LIB_slow  := $(KIT_SLOW_LIB)
VIEW_KIT_LIB_typ   := $(KIT_TYP_LIB)
VIEW_KIT_LIB_fast  := $(KIT_FAST_LIB)
VIEW_SRAM_CORNER_slow := $(SRAM_SLOW)
VIEW_SRAM_CORNER_typ  := $(SRAM_TYP)
VIEW_SRAM_CORNER_fast := $(SRAM_FAST)
VIEW_PART_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
VIEW_TOP_SRAMS  := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
view_part_libs   = $(VIEW_KIT_LIB_$(1)) $(foreach m,$(VIEW_PART_SRAMS),$(call sram_lib,$(m),$(VIEW_SRAM_CORNER_$(1))))
view_top_libs    = $(VIEW_KIT_LIB_$(1)) $(foreach m,$(VIEW_TOP_SRAMS),$(call sram_lib,$(m),$(VIEW_SRAM_CORNER_$(1)))) \
                   $(VIEW_PART)/corr_part_$(1).lib
VIEW_PART_LEFS   = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(foreach m,$(VIEW_PART_SRAMS),$(call sram_lef,$(m)))
VIEW_TOP_LEFS    = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(foreach m,$(VIEW_TOP_SRAMS),$(call sram_lef,$(m))) \
                   $(VIEW_PART)/corr_part.lef

# Routed inputs. Each corner's parasitics are the sign-off run's own
# extraction of the routed layout, so that the views time the block as it
# was signed off, and make signoff goes first.
VIEW_TOP_RUN     ?= $(BUILD)/signoff/corr_top
VIEW_PART_RUN    ?= $(BUILD)/signoff/corr_part
VIEW_SPEF_NAME_slow := slow_1p08V_125C
VIEW_SPEF_NAME_typ  := typ_1p20V_25C
VIEW_SPEF_NAME_fast := fast_1p32V_m40C

# Files of each level
VIEW_PART_FILES := $(addprefix $(VIEW_PART)/corr_part,.gds .lef .v \
    $(foreach c,$(VIEW_CORNERS),_$(c).lib _$(c).spef) $(foreach m,$(VIEW_MODES),_$(m).sdc))
VIEW_TOP_SDCS   := $(foreach c,$(VIEW_CORNERS),corr_top_func_$(c).sdc corr_top_bist_$(c).sdc) corr_top_shift.sdc
VIEW_TOP_FILES  := $(addprefix $(VIEW_TOP)/corr_top,.gds .lef .v \
    $(foreach c,$(VIEW_CORNERS),_$(c).lib _$(c).spef)) $(addprefix $(VIEW_TOP)/,$(VIEW_TOP_SDCS))

.PHONY: views views-part views-top views-check
views: views-part views-top views-check
views-part: $(VIEW_PART_FILES)
views-top: $(VIEW_TOP_FILES)

# ============================================================================
# Parasitics, netlists and layouts
# ============================================================================
$(VIEW_PART)/corr_part_%.spef: $(VIEW_PART_RUN)/report.json
	@mkdir -p $(dir $@)
	cp $(VIEW_PART_RUN)/parasitics/$(VIEW_SPEF_NAME_$*).spef $@

$(VIEW_TOP)/corr_top_%.spef: $(VIEW_TOP_RUN)/report.json
	@mkdir -p $(dir $@)
	cp $(VIEW_TOP_RUN)/parasitics/$(VIEW_SPEF_NAME_$*).spef $@

# The netlists are written again from the routed databases with the antenna
# diodes kept, because the extraction names their pins and the flow's own
# netlists leave them out.
VIEW_NETLIST = NETLIST_FILL='sg13g2_fill_*' $(ROUTER) $(ROUTER_FLAGS) flow/common/write_netlist.tcl

$(VIEW_PART)/corr_part.v: $(VIEW_PART_DIR)/route.odb flow/common/write_netlist.tcl
	@mkdir -p $(dir $@) $(VIEWS_WORK)/corr_part
	NETLIST_DB=$< NETLIST_OUT=$@ $(VIEW_NETLIST) > $(VIEWS_WORK)/corr_part/netlist.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/corr_part/netlist.log; rm -f $@; exit 1; }

$(VIEW_TOP)/corr_top.v: $(VIEW_TOP_DIR)/eco.odb flow/common/write_netlist.tcl
	@mkdir -p $(dir $@) $(VIEWS_WORK)/corr_top
	NETLIST_DB=$< NETLIST_OUT=$@ $(VIEW_NETLIST) > $(VIEWS_WORK)/corr_top/netlist.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/corr_top/netlist.log; rm -f $@; exit 1; }

$(VIEW_PART)/corr_part.gds: $(VIEW_PART_DIR)/corr_part.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEW_TOP)/corr_top.gds: $(VIEW_TOP_DIR)/corr_top.gds
	@mkdir -p $(dir $@)
	cp $< $@

# ============================================================================
# Standalone constraints
# ============================================================================
# The reference register of each clock's port budgets is taken on the routed
# database with all three corners loaded, so one register serves every
# corner. The expansion then writes it out with every sourced file.
VIEW_PINS = $(ROUTER) $(ROUTER_FLAGS) flow/common/reference_pins.tcl
VIEW_EXPAND = $(PYTHON) flow/common/standalone_sdc.py --root . --global clock_tree_built=1

# $(call view_pins,LEVEL,MODE,DB,LIBS_FUNCTION,SPEF_PREFIX,OTHER_INPUTS)
define view_pins
$(VIEWS_WORK)/$(1)/pins_$(2).tsv: $(3) $(foreach c,$(VIEW_CORNERS),$(5)_$(c).spef) $(6) \
        $(wildcard constraints/$(1)/*.sdc) flow/common/reference_pins.tcl
	@mkdir -p $$(dir $$@)
	PINS_DB=$(3) PINS_SDC=constraints/$(1)/$(2).sdc PINS_OUT=$$@ PINS_CORNERS="$(VIEW_CORNERS)" \
	    $(foreach c,$(VIEW_CORNERS),PINS_LIBS_$(c)="$$(call $(4),$(c))" PINS_SPEF_$(c)=$(5)_$(c).spef) \
	    $$(VIEW_PINS) > $(VIEWS_WORK)/$(1)/pins_$(2).log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/$(1)/pins_$(2).log; rm -f $$@; exit 1; }
	@grep -E '^(reference|offset)' $$@
endef

VIEW_PART_LIBS := $(foreach c,$(VIEW_CORNERS),$(VIEW_PART)/corr_part_$(c).lib)
$(foreach m,$(VIEW_MODES),$(eval $(call view_pins,corr_part,$(m),$(VIEW_PART_DIR)/route.odb,view_part_libs,$(VIEW_PART)/corr_part,)))
$(foreach m,$(VIEW_MODES) flow,$(eval $(call view_pins,corr_top,$(m),$(VIEW_TOP_DIR)/eco.odb,view_top_libs,$(VIEW_TOP)/corr_top,$(VIEW_PART_LIBS))))

$(VIEW_PART)/corr_part_%.sdc: $(VIEWS_WORK)/corr_part/pins_%.tsv flow/common/standalone_sdc.py
	$(VIEW_EXPAND) constraints/corr_part/$*.sdc --pins $< \
	    --description "corr_part constraints, $* mode" -o $@

# The neighbours' clock latency of the top scales by corner, so its func and
# bist files come for each corner. Shift times no neighbour.
# $(call view_top_sdc,MODE,CORNER,FILE)
define view_top_sdc
$(3): $(VIEWS_WORK)/corr_top/pins_$(1).tsv flow/common/standalone_sdc.py
	@mkdir -p $$(dir $$@)
	$$(VIEW_EXPAND) constraints/corr_top/$(1).sdc --pins $$< --env SIGNOFF_ROLE=$(VIEW_ROLE_$(2)) \
	    --description "corr_top constraints, $(1) mode$(if $(filter func bist,$(1)), at the $(2) corner)" -o $$@
endef

$(foreach c,$(VIEW_CORNERS),$(foreach m,func bist,$(eval $(call view_top_sdc,$(m),$(c),$(VIEW_TOP)/corr_top_$(m)_$(c).sdc))))
$(eval $(call view_top_sdc,shift,slow,$(VIEW_TOP)/corr_top_shift.sdc))
$(eval $(call view_top_sdc,flow,slow,$(VIEWS_WORK)/corr_top/corr_top_flow.sdc))

# ============================================================================
# Timing views and abstracts
# ============================================================================
# Each corner's Liberty is written in a session of its own with only that
# corner loaded, from constraints without the input drivers. The partition's
# come from the routed constraints that its views for the top are made of.
# The top's come from its flow constraints, expanded, with the partition's
# Liberty of the same corner.
VIEW_WRITE = $(ROUTER) $(ROUTER_FLAGS) flow/common/write_views.tcl

$(VIEW_PART)/corr_part_%.lib: $(VIEW_PART_DIR)/route.odb $(VIEW_PART_DIR)/route.sdc $(VIEW_PART)/corr_part_%.spef \
        flow/common/write_views.tcl
	@mkdir -p $(dir $@) $(VIEWS_WORK)/corr_part
	VIEW_DB=$(VIEW_PART_DIR)/route.odb VIEW_SDC=$(VIEW_PART_DIR)/route.sdc VIEW_SPEF=$(VIEW_PART)/corr_part_$*.spef \
	    VIEW_CORNER=$* VIEW_LIBS="$(call view_part_libs,$*)" VIEW_DIR=$(VIEW_PART) VIEW_WORK=$(VIEWS_WORK)/corr_part \
	    PLATFORM_DIR=$(KIT_PLATFORM) $(VIEW_WRITE) > $(VIEWS_WORK)/corr_part/lib_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/corr_part/lib_$*.log; rm -f $@; exit 1; }
	@test -s $@

$(VIEW_TOP)/corr_top_%.lib: $(VIEW_TOP_DIR)/eco.odb $(VIEWS_WORK)/corr_top/corr_top_flow.sdc $(VIEW_TOP)/corr_top_%.spef \
        $(VIEW_PART)/corr_part_%.lib flow/common/write_views.tcl
	@mkdir -p $(dir $@)
	VIEW_DB=$(VIEW_TOP_DIR)/eco.odb VIEW_SDC=$(VIEWS_WORK)/corr_top/corr_top_flow.sdc VIEW_SPEF=$(VIEW_TOP)/corr_top_$*.spef \
	    VIEW_CORNER=$* VIEW_LIBS="$(call view_top_libs,$*)" VIEW_DIR=$(VIEW_TOP) VIEW_WORK=$(VIEWS_WORK)/corr_top \
	    PLATFORM_DIR=$(KIT_PLATFORM) $(VIEW_WRITE) > $(VIEWS_WORK)/corr_top/lib_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/corr_top/lib_$*.log; rm -f $@; exit 1; }
	@test -s $@

# The abstract comes out of the slow corner's session.
$(VIEW_PART)/corr_part.lef: $(VIEW_PART)/corr_part_slow.lib
	@test -s $@ || { rm -f $<; echo "$@ is missing: make the views again"; exit 1; }
$(VIEW_TOP)/corr_top.lef: $(VIEW_TOP)/corr_top_slow.lib
	@test -s $@ || { rm -f $<; echo "$@ is missing: make the views again"; exit 1; }

# ============================================================================
# Constraint read check
# ============================================================================
# Each standalone file is read in a session of one corner against the routed
# netlist, with that corner's parasitics, and fails on any warning or error
# of the read. The worst slacks are printed beside it.
VIEW_CHECK = $(PYTHON) flow/common/check_sdc_view.py --timer "$(CHECK_TIMER)"

# $(call view_check,LEVEL,MODE,CORNER,SDC,LEFS,LIBS_FUNCTION,VIEW_FOLDER)
define view_check
$(VIEWS_WORK)/$(1)/check_$(2)_$(3).pass: $(7)/$(4) $(7)/$(1).v $(7)/$(1)_$(3).spef $(7)/$(1)_$(3).lib \
        $(filter $(VIEWS_DIR)/%,$(5) $(call $(6),$(3))) flow/common/check_sdc_view.py
	@rm -f $$@
	@$$(VIEW_CHECK) --netlist $(7)/$(1).v --top $(1) --sdc $(7)/$(4) --spef $(7)/$(1)_$(3).spef \
	    $$(foreach lef,$(5),--lef $$(lef)) $$(foreach lib,$$(call $(6),$(3)),--lib $$(lib)) \
	    --label "$(1) $(2) $(3)" --work $(VIEWS_WORK)/$(1)/check_$(2)_$(3) > $$@.log 2>&1 \
	    || { cat $$@.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR)' $$@.log
	@mv -f $$@.log $$@
VIEW_CHECKS += $(VIEWS_WORK)/$(1)/check_$(2)_$(3).pass
endef

$(foreach c,$(VIEW_CORNERS),$(foreach m,$(VIEW_MODES),\
    $(eval $(call view_check,corr_part,$(m),$(c),corr_part_$(m).sdc,$(VIEW_PART_LEFS),view_part_libs,$(VIEW_PART)))))
$(foreach c,$(VIEW_CORNERS),$(foreach m,func bist,\
    $(eval $(call view_check,corr_top,$(m),$(c),corr_top_$(m)_$(c).sdc,$(VIEW_TOP_LEFS),view_top_libs,$(VIEW_TOP)))))
$(foreach c,$(VIEW_CORNERS),\
    $(eval $(call view_check,corr_top,shift,$(c),corr_top_shift.sdc,$(VIEW_TOP_LEFS),view_top_libs,$(VIEW_TOP))))

views-check: $(VIEW_CHECKS)

# ============================================================================
# Figures of the integration notes
# ============================================================================
# The tables come from the whole sign-off runs of both levels: the top's
# layout and parasitics as sign-off read them, its reports, its drop
# analysis and both levels' final netlists.
VIEW_RUN_NAME    ?=
VIEW_FIGURES     := $(VIEWS_DIR)/integration_figures.rst
VIEW_LATENCY     := $(VIEWS_WORK)/corr_top/port_latency.tsv
VIEW_SIGNOFF_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(foreach m,$(VIEW_TOP_SRAMS),$(call sram_lef,$(m))) \
                    $(VIEW_PART_DIR)/views/corr_part.lef
view_signoff_libs = $(VIEW_KIT_LIB_$(1)) $(foreach m,$(VIEW_TOP_SRAMS),$(call sram_lib,$(m),$(VIEW_SRAM_CORNER_$(1)))) \
                    $(VIEW_PART_DIR)/views/corr_part_$(1).lib

.PHONY: integration-figures
integration-figures: $(VIEW_FIGURES)
	@cat $<

$(VIEW_LATENCY): $(VIEW_TOP_RUN)/report.json flow/common/port_latency.tcl
	@mkdir -p $(dir $@)
	LATENCY_DEF=$(VIEW_TOP_RUN)/layout/final.def LATENCY_LEFS="$(VIEW_SIGNOFF_LEFS)" \
	    LATENCY_SDC=constraints/corr_top/func.sdc LATENCY_OUT=$@ LATENCY_CORNERS="$(VIEW_CORNERS)" \
	    $(foreach c,$(VIEW_CORNERS),LATENCY_LIBS_$(c)="$(call view_signoff_libs,$(c))" \
	        LATENCY_SPEF_$(c)=$(VIEW_TOP_RUN)/parasitics/$(VIEW_SPEF_NAME_$(c)).spef) \
	    LATENCY_GROUPS="packet_in packet_out synth_out" \
	    LATENCY_PORTS_packet_in="pkt_in_data[*] pkt_in_valid pkt_in_last pkt_out_ready" \
	    LATENCY_PORTS_packet_out="pkt_in_ready pkt_out_data[*] pkt_out_valid pkt_out_last" \
	    LATENCY_PORTS_synth_out="synth_fcw[*] synth_phase[*] synth_strobe" \
	    $(ROUTER) $(ROUTER_FLAGS) flow/common/port_latency.tcl > $(VIEWS_WORK)/corr_top/port_latency.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/corr_top/port_latency.log; rm -f $@; exit 1; }

$(VIEW_FIGURES): $(VIEW_LATENCY) $(VIEW_TOP_RUN)/report.json $(VIEW_PART_RUN)/report.json \
        flow/common/integration_figures.py
	$(PYTHON) flow/common/integration_figures.py --top-run $(VIEW_TOP_RUN) --part-run $(VIEW_PART_RUN) \
	    --latency $(VIEW_LATENCY) --run-name "$(VIEW_RUN_NAME)" > $@.new || { rm -f $@.new; exit 1; }
	@mv -f $@.new $@

# ----------------------------------------------------------------------------
# Parasitic views against sign-off's extraction
# ----------------------------------------------------------------------------
# The sign-off run's layout is extracted with the route stage's rules and
# timed at the slow corner in func mode, once with that extraction scaled as
# the views scale it and once with sign-off's own.
VIEW_COMPARE      := $(VIEWS_WORK)/corr_top/compare
VIEW_COMPARE_LIBS  = $(call view_signoff_libs,slow)

.PHONY: views-extraction
views-extraction: $(VIEW_TOP_RUN)/report.json flow/common/extract_def.tcl flow/common/check_sdc_view.py
	@mkdir -p $(VIEW_COMPARE)
	EXTRACT_DEF=$(VIEW_TOP_RUN)/layout/final.def EXTRACT_LEFS="$(VIEW_SIGNOFF_LEFS)" \
	    EXTRACT_SPEF=$(VIEW_COMPARE)/nominal.spef PLATFORM_DIR=$(KIT_PLATFORM) \
	    $(ROUTER) $(ROUTER_FLAGS) flow/common/extract_def.tcl > $(VIEW_COMPARE)/extract.log 2>&1 \
	    || { tail -n 20 $(VIEW_COMPARE)/extract.log; exit 1; }
	$(PYTHON) flow/common/scale_spef.py $(VIEW_COMPARE)/nominal.spef $(VIEW_CAP_slow) $(VIEW_COMPARE)/slow.spef
	@$(PYTHON) -c 'import json, sys; print("sign-off: %.1f pF nominal in all" % \
	    json.load(open(sys.argv[1]))["figures"]["wire_capacitance_typ_1p20V_25C_pf"])' $(VIEW_TOP_RUN)/report.json
	@# The project's own constraints time the design while they are read, which
	@# brings the partition model's notes into the read, so only a timer that
	@# did not run stops the comparison.
	@for spef in $(VIEW_COMPARE)/slow.spef $(VIEW_TOP_RUN)/parasitics/$(VIEW_SPEF_NAME_slow).spef; do \
	    name=$$(basename $$spef .spef); status=0; \
	    $(VIEW_CHECK) --netlist $(VIEW_TOP_RUN)/layout/final.v --top corr_top --sdc constraints/corr_top/func.sdc \
	        --tree-built --spef $$spef $(foreach lef,$(VIEW_SIGNOFF_LEFS),--lef $(lef)) \
	        $(foreach lib,$(VIEW_COMPARE_LIBS),--lib $(lib)) --label "corr_top func slow" \
	        --work $(VIEW_COMPARE)/$$name > $(VIEW_COMPARE)/$$name.log 2>&1 || status=$$?; \
	    echo "parasitics: $$spef"; grep -E '^(FIGURE|ERROR)' $(VIEW_COMPARE)/$$name.log; \
	    test $$status -le 1 || exit 1; \
	done
