# ============================================================================
# eco.mk  -  servo restart change in metal on release 1.3
# ============================================================================

# Release 1.5's change on release 1.3's base layers. The Makefile does not
# include this file, whose patch and change list apply to the RTL and layout
# of commit cb11c30: run them there.
ECO_PATCH     := eco/servo_restart.patch
ECO_SOURCE    := $(BUILD)/eco/src
ECO_DESIGN    := designs/corr_top_eco.json
ECO_RTL_FILES := $(wildcard rtl/*.sv)
ECO_TB_FILES  := $(wildcard tb/*.sv tb/models/*.sv)

.PHONY: eco-source

# The patch applies to a fresh copy each time, so a half-applied copy never
# survives a failed run.
$(ECO_SOURCE)/patched.sha256: $(ECO_PATCH) $(ECO_RTL_FILES) $(ECO_TB_FILES)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) \
	    || { rm -rf $(ECO_SOURCE); echo "eco: $(ECO_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	@cd $(ECO_SOURCE) && find rtl tb -type f | sort | xargs sha256sum > patched.sha256
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SOURCE)"

eco-source: $(ECO_SOURCE)/patched.sha256

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Sign-off's equivalence proves the changed layout against this netlist.
corr_top_eco_TOP        := corr_top
corr_top_eco_RTL        := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(corr_top_RTL))
corr_top_eco_SDC        := $(corr_top_SDC)
corr_top_eco_SDC_DIRS   := $(corr_top_SDC_DIRS)
corr_top_eco_BLACKBOXES := $(corr_top_BLACKBOXES)
corr_top_eco_MACRO_LIBS  = $(corr_top_MACRO_LIBS)
corr_top_eco_MACRO_LEFS  = $(corr_top_MACRO_LEFS)
corr_top_eco_SYNTH_DIR  := $(BUILD)/eco/synth

ECO_OTHER_THREADS := $(SYNTH_THREADS)
SYNTH_THREADS     := $(TOP_CORES)
$(eval $(call synth_rule,corr_top_eco))
SYNTH_THREADS     := $(ECO_OTHER_THREADS)

$(corr_top_eco_RTL): $(ECO_SOURCE)/patched.sha256
$(corr_top_eco_SYNTH_DIR)/inputs.sha256: $(ECO_SOURCE)/patched.sha256 $(TOP_PART_LEF)

.PHONY: eco-synth
eco-synth: $(corr_top_eco_NETLIST)

# ----------------------------------------------------------------------------
# Change list on the rebuilt base
# ----------------------------------------------------------------------------
# The base must be release 1.3's top, cell for cell, before the list is
# resolved on its netlist.
ECO_FINGERPRINT := eco/base_fingerprint.txt
ECO_LIST        := eco/servo_restart.changes
ECO_RESOLVED    := $(BUILD)/eco/servo_restart.txt
ECO_RESOLVE_LOG := $(BUILD)/eco/servo_restart_queries.txt
ECO_WIRING      := $(BUILD)/metal_eco/corr_top/wiring.txt

.PHONY: eco-base-check eco-changes eco-wiring

eco-base-check:
	$(PYTHON) scripts/eco/base_check.py compare --def $(TOP_DIR)/eco.def --fingerprint $(ECO_FINGERPRINT)

$(ECO_RESOLVED): $(ECO_LIST) $(ECO_FINGERPRINT) scripts/eco/resolve.py scripts/eco/base_check.py \
        $(TOP_DIR)/eco.def $(TOP_DIR)/eco.v
	@mkdir -p $(dir $@)
	@rm -f $@
	@$(PYTHON) scripts/eco/base_check.py compare --def $(TOP_DIR)/eco.def --fingerprint $(ECO_FINGERPRINT)
	@$(PYTHON) scripts/eco/resolve.py --netlist $(TOP_DIR)/eco.v --def $(TOP_DIR)/eco.def \
	    --liberty $(KIT_SLOW_LIB) --changes $(ECO_LIST) --out $@.new --report $(ECO_RESOLVE_LOG) \
	    > $(BUILD)/eco/resolve.log 2>&1 || { cat $(BUILD)/eco/resolve.log; exit 1; }
	@grep -E '^(group|planned)' $(ECO_RESOLVE_LOG)
	@mv -f $@.new $@

eco-changes: $(ECO_RESOLVED)

ifeq ($(ECO_CHANGES),$(ECO_RESOLVED))
$(ECO_DIR)/inputs.sha256: $(ECO_RESOLVED)
endif

# Every net whose wiring differs from the base's, and the layers changed
$(ECO_WIRING): $(ECO_OUT).odb scripts/eco/base_check.py
	@$(PYTHON) scripts/eco/base_check.py wiring --before $(TOP_DIR)/eco.def --after $(ECO_OUT).def \
	    --lef $(KIT_TECH_LEF) --planned $(ECO_RESOLVE_LOG) --report $@

# Every mask of the filled GDS against the base's, wiring, vias and fill
ECO_MASKS := $(BUILD)/metal_eco/corr_top/masks.txt

$(ECO_MASKS): $(ECO_GDS) $(TOP_GDS) scripts/eco/base_check.py
	@$(or $(PYTHON_EXE),$(PYTHON)) scripts/eco/base_check.py masks --before $(TOP_GDS) --after $(ECO_GDS) \
	    --top corr_top --properties $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --report $@

# Timing with the changed top's fill, as the top's own step measures it
ECO_FILL_TIMING := $(BUILD)/metal_eco/corr_top/fill_timing_slow.txt $(BUILD)/metal_eco/corr_top/fill_timing_fast.txt

$(BUILD)/metal_eco/corr_top/fill_timing_%.txt: $(ECO_GDS) $(ECO_OUT).odb flow/common/fill_timing.tcl
	@echo "fill timing: corr_top_eco $*"
	@$(TOP_FT_$*) FT_DB=$(ECO_OUT).odb FT_SDC=$(ECO_OUT).sdc \
	    FT_BOXES=$(ECO_DIR)/fill_boxes.txt FT_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules \
	    FT_OUT=$(ECO_DIR)/fill_timing_$* FT_PATHS=20 PLATFORM_DIR=$(KIT_PLATFORM) \
	    $(ROUTER) $(TOP_ROUTER_FLAGS) flow/common/fill_timing.tcl > $(ECO_DIR)/logs/fill_timing_$*.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/logs/fill_timing_$*.log; echo "fill timing failed"; exit 1; }
	@head -n 2 $@

eco-wiring: $(ECO_WIRING) $(ECO_MASKS)

ifeq ($(ECO_CHANGES),$(ECO_RESOLVED))
metal-eco: $(ECO_WIRING) $(ECO_MASKS) $(ECO_FILL_TIMING)
endif

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The changed top's views come from the view rules of the top, pointed at the
# changed layout and its sign-off run, in folders of their own.
ECO_VIEW_LAYOUT := $(BUILD)/metal_eco/corr_top/view
ECO_VIEWS       := $(VIEWS_DIR)/corr_top_eco
ECO_VIEWS_WORK  := $(VIEWS_DIR)/work_eco
ECO_VIEW_ARGS    = VIEW_TOP=$(ECO_VIEWS) VIEW_TOP_DIR=$(ECO_VIEW_LAYOUT) VIEW_TOP_RUN=$(ECO_RUN) \
                   VIEWS_WORK=$(ECO_VIEWS_WORK)
ECO_VIEW_CHECKS := $(foreach c,$(VIEW_CORNERS),$(foreach m,$(VIEW_MODES),$(ECO_VIEWS_WORK)/corr_top/check_$(m)_$(c).pass))

$(ECO_VIEW_LAYOUT)/eco.odb: $(ECO_OUT).odb
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_VIEW_LAYOUT)/corr_top.gds: $(ECO_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: views-eco handoff
views-eco: $(ECO_VIEW_LAYOUT)/eco.odb $(ECO_VIEW_LAYOUT)/corr_top.gds
	$(SIGNOFF_MAKE) views-top $(ECO_VIEW_CHECKS) $(ECO_VIEW_ARGS)

handoff: views
	$(SIGNOFF_MAKE) views-eco

# ----------------------------------------------------------------------------
# Close-up of the change
# ----------------------------------------------------------------------------
# Generated, and committed as doc/images/corr_top_eco_change.png
ECO_PICTURE := doc/images/corr_top_eco_change.png

.PHONY: eco-picture
eco-picture: $(ECO_GDS) $(ECO_WIRING) scripts/eco/change_picture.py
	QT_QPA_PLATFORM=offscreen $(or $(PYTHON_EXE),$(PYTHON)) scripts/eco/change_picture.py --gds $(ECO_GDS) \
	    --top corr_top --def $(ECO_OUT).def --wiring $(ECO_WIRING) --spares spare_10,spare_11,spare_26 \
	    --window 2500 840 3000 1100 --width 1200 --out $(ECO_PICTURE) \
	    --label 'spare_10 (reported bit)=spare_10_flop' --label 'spare_26 (pending flag)=spare_26_flop' \
	    --label 'spare_11 (output beat)=spare_11_flop' \
	    --label 'pkt_out_data[2]=u_formatter.pkt_out_data[2]$$_DFFE_PP0P_' \
	    --label 'pkt_out_data[0]=u_formatter.pkt_out_data[0]$$_DFFE_PP0P_' \
	    --label 'servo_applied=u_epoch.servo_applied$$_DFFE_PP0P_' \
	    --label 'servo_clear=u_epoch.servo_clear$$_DFF_PP0_'
	@test $$(stat -c %s $(ECO_PICTURE)) -lt 307200 || { echo "$(ECO_PICTURE) is over 300 KB"; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off run, own checks and extra DRC rules of the changed top
# ----------------------------------------------------------------------------
ECO_RUN := $(SIGNOFF_OUT)/corr_top_eco

# The changed top's own checks: every check of the top on its sign-off run
# and the patched design, and the floorplan rules on its layout.
ECO_CHECKS_WORK := $(BUILD)/checks/corr_top_eco

.PHONY: own-checks-eco
own-checks-eco:
	@echo "own checks: corr_top_eco"
	@mkdir -p $(ECO_CHECKS_WORK)
	@status=0; \
	$(SIGNOFF_MAKE) own-checks TOP_RUN=$(ECO_RUN) CHECK_TOP_DESIGN=designs/corr_top_eco.json CHECK_TOP_NAME=corr_top_eco \
	    CHECKS_WORK=$(ECO_CHECKS_WORK) ANTENNA_GDS=$(BUILD)/metal_eco/corr_top/corr_top_unfilled.gds \
	    || status=1; \
	used=$$(sed -n 's/^# group .* is \(spare_[0-9]*\)$$/\1/p' $(ECO_RESOLVED) | paste -sd, -); \
	test -n "$$used" || { echo "OWN FAIL  floorplan_rules (corr_top_eco): no spare group in $(ECO_RESOLVED)"; exit 1; }; \
	$(SIGNOFF_MAKE) top-rules TOP_RULES_DEF=$(BUILD)/metal_eco/corr_top/metal_eco.def TOP_RULES_USED=$$used \
	    > $(ECO_CHECKS_WORK)/floorplan_rules.log 2>&1 && echo "OWN PASS  floorplan_rules (corr_top_eco)" \
	    || { tail -n 20 $(ECO_CHECKS_WORK)/floorplan_rules.log; echo "OWN FAIL  floorplan_rules (corr_top_eco)"; status=1; }; \
	exit $$status


# The changed top's GDS, with the same rules
ECO_DRC_EXTRA_RUN := $(SIGNOFF_OUT)/corr_top_eco_drc_extra

.PHONY: eco-drc-extra
eco-drc-extra:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/corr_top_eco.toml -D decks=extra --only drc -j $(DECK_CORES) --out $(ECO_DRC_EXTRA_RUN)
