# ============================================================================
# common.mk  -  kit paths and content stamps shared by both levels
# ============================================================================

ifndef FLOW_COMMON_MK
FLOW_COMMON_MK := 1

BUILD      ?= build
PYTHON     ?= python3
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
NUM_CORES  ?= 6
OPENROAD   ?= openroad
# Layers filled side by side by the fill stage (its result does not depend on it)
FILL_JOBS  ?= 4

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
KIT_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_TECH_LEF  := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_CELL_LEF  := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
KIT_SLOW_LIB  := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_TYP_LIB   := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_FAST_LIB  := $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Macro views by name and corner (the SRAMs' fast views are characterized at -55 C)
sram_lef  = $(KIT_SRAM)/lef/$(1).lef
sram_lib  = $(KIT_SRAM)/lib/$(1)_$(2).lib
SRAM_SLOW := slow_1p08V_125C
SRAM_TYP  := typ_1p20V_25C
SRAM_FAST := fast_1p32V_m55C

# Cells kept out of synthesis: the flow's barred cells except the
# test clock gate, and the scan flops, which only the scan swap places.
KIT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call content_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the sha256
# of FILES or the WORDS change, so a stage reruns on content, never on dates.
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && printf '%s\n' '$(strip $(3))'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

endif
