# ============================================================================
# config.mk  -  layout flow settings of corr_part
# ============================================================================

PART_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_COMMON   := $(abspath $(PART_FLOW_DIR)/../common)

export PLATFORM               = ihp-sg13g2
export DESIGN_NAME            = corr_part
export DESIGN_NICKNAME        = corr_part

# ----------------------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------------------
# PART_NETLIST and PART_SDC come from flow/corr_part.mk.
export SYNTH_NETLIST_FILES    = $(PART_NETLIST)
export SDC_FILE               = $(PART_SDC)

PART_SRAM_DIR                 = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_SRAMS                    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS        = $(foreach m,$(PART_SRAMS),$(PART_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS         = $(foreach m,$(PART_SRAMS),$(PART_SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS        = $(foreach m,$(PART_SRAMS),$(PART_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export LIB_FILES              = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export LOAD_ADDITIONAL_FILES  = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core of 3,278 sites by 208 rows (1,573.44 x 786.24 um), 52% utilization
# of the measured cells and macros at 2:1, with 21 sites and 3 rows of
# margin on every side.
export DIE_AREA               = 0 0 1593.60 808.92
export CORE_AREA              = 10.08 11.34 1583.52 797.58
export PLACE_SITE             = CoreSite

export FOOTPRINT_TCL          = $(PART_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL    = $(PART_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO       = 40 40
export TAPCELL_TCL            = $(PART_FLOW_DIR)/rows.tcl
export PDN_TCL                = $(PART_FLOW_DIR)/pdn.tcl
export MAKE_TRACKS            = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_COMMON)/layers.tcl

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL     = $(FLOW_COMMON)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_ENABLE_PORT       = scan_en
export SCAN_IN_PORT           = scan_in
export SCAN_OUT_PORT          = scan_out
export SCAN_CHAIN_CLOCKS      = core_clk core_clk core_clk core_clk

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups of twelve cells on a 200 um grid, so that every logic cell has a
# group within 150 um (the grid's half diagonal is 140 um). They go in after
# the placement's repair, whose buffers they must reach too, and cover 10 um
# less than the reach, which legalization takes up.
export PRE_DETAIL_PLACE_TCL   = $(FLOW_COMMON)/spares.tcl
export SPARE_PITCH            = 200 196.56
export SPARE_REACH            = 150
export SPARE_MARGIN           = 10

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Repair sees the slow and the fast corner, with the SRAMs' own views at
# each (their fast view is characterized at -55 C).
PART_STDCELL_LIB              = $(PLATFORM_DIR)/lib/sg13g2_stdcell
PART_SRAM_SLOW_LIBS           = $(foreach m,$(PART_SRAMS),$(PART_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
PART_SRAM_FAST_LIBS           = $(foreach m,$(PART_SRAMS),$(PART_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(PART_STDCELL_LIB)_slow_1p08V_125C.lib $(PART_SRAM_SLOW_LIBS)
export FAST_LIB_FILES         = $(PART_STDCELL_LIB)_fast_1p32V_m40C.lib $(PART_SRAM_FAST_LIBS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree's leaves too. Timing is not
# repaired inside the tree step but in POST_CTS_TCL, after the constraints
# are read again against the built tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# The tree builder trades skew for setup slack unless it is bounded. The
# bound's option comes from the tool layer as CTS_SKEW_OPTION, and CTS_ARGS
# replaces the flow's own arguments, so these are given again.
export CTS_MAX_SKEW           = 0.20
PART_CTS_TREE                 = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(PART_CTS_TREE) $(CTS_SKEW_OPTION) $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PART_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(PART_FLOW_DIR)/post_cts.tcl
export SPARE_FLOPS_TCL        = $(FLOW_COMMON)/spare_flops.tcl
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL         = $(PART_FLOW_DIR)/port_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap fills the rows before detailed routing. Gaps of one to three sites
# take plain fill at the same time, since no decap is that narrow.
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_COMMON)/decap.tcl
export DECAP_CELLS            = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL               = 0
