# ============================================================================
# config.mk  -  layout flow settings of the correlator top level
# ============================================================================

export DESIGN_NAME     = corr_top
export DESIGN_NICKNAME = corr_top
export PLATFORM        = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_COMMON  := $(abspath $(TOP_FLOW_DIR)/../common)

# ----------------------------------------------------------------------------
# Inputs, passed in by flow/corr_top.mk
# ----------------------------------------------------------------------------
# TOP_NETLIST     synthesized netlist, partitions and SRAMs as macros
# TOP_SDC         place-and-route constraints
# PART_LEF        partition abstract
# PART_LIB_SLOW   partition timing view, slow corner
# PART_LIB_FAST   partition timing view, fast corner
# PART_GDS        partition layout
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_SDC)

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS       = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef) $(PART_LEF)
export ADDITIONAL_GDS        = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds) $(PART_GDS)
export LOAD_ADDITIONAL_FILES = 0

# Both corners, macros included
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib) \
                        $(PART_LIB_SLOW)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib) \
                        $(PART_LIB_FAST)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows from the partition's outline: two partitions and the
# central channel between 60 um margins, and the spine between the two rows.
# The core is rounded up to whole sites and rows (0.48 x 3.78 um), and the die
# adds one row on the north and south edges, so that the rails' vias at
# the core's edges stay inside it. One macro row sets the spine: the FFT banks
# stand side by side across the centre line, staggered (219.77 um each), with
# a 60 um strip between each bank's back edge and the partitions for their
# ports. A 160 um gap between the banks keeps the crossing wires out of the
# congestion that 80 um gave at global route.
#
# The TopMetal2 pairs keep the 107.95 um pitch of the channels that the
# partition's fill leaves free, so the north row must stand a whole number of
# pitches above the south row. That allows a spine of 487.18 um (12 pitches)
# or 595.13 um (13). The die is then 3,337.44 x 2,113.02 um (7,052,077 um2,
# goal 7,150,000 um2). The next step down, 379.23 um, is below the 460 um
# spine that already missed setup after the clock tree.
TOP_MARGIN        = 60
TOP_CHANNEL       = 30
TOP_SPINE         = 487.18
TOP_PORT_STRIP    = 60
TOP_BANK_GAP      = 160
TOP_CAPTURE_STRIP = 10
TOP_STRAP_PITCH   = 107.95
TOP_EDGE          = 3.78
PART_SIZE         := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PART_LEF) 2>/dev/null)
PART_WIDTH        = $(word 1,$(PART_SIZE))
PART_HEIGHT       = $(word 2,$(PART_SIZE))
TOP_CORE_WIDTH := $(shell awk 'BEGIN { w = 2 * $(PART_WIDTH) + $(TOP_CHANNEL) + 2 * $(TOP_MARGIN); \
                      n = int(w / 0.48); if (n * 0.48 < w - 1e-6) n++; printf "%.2f", n * 0.48 }')
TOP_CORE_HEIGHT := $(shell awk 'BEGIN { h = 2 * $(PART_HEIGHT) + $(TOP_SPINE); \
                      n = int(h / 3.78); if (n * 3.78 < h - 1e-6) n++; printf "%.2f", n * 3.78 }')
TOP_DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(TOP_CORE_HEIGHT) + 2 * $(TOP_EDGE) }')
TOP_CORE_TOP   := $(shell awk 'BEGIN { printf "%.2f", $(TOP_CORE_HEIGHT) + $(TOP_EDGE) }')
TOP_SPINE_SOUTH := $(shell awk 'BEGIN { printf "%.2f", $(TOP_EDGE) + $(PART_HEIGHT) }')
TOP_SPINE_NORTH := $(shell awk 'BEGIN { printf "%.2f", $(TOP_EDGE) + $(PART_HEIGHT) + $(TOP_SPINE) }')

export DIE_AREA  = 0 0 $(TOP_CORE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = 0 $(TOP_EDGE) $(TOP_CORE_WIDTH) $(TOP_CORE_TOP)
export TOP_MARGIN TOP_CHANNEL TOP_SPINE TOP_PORT_STRIP TOP_BANK_GAP TOP_CAPTURE_STRIP TOP_STRAP_PITCH

export MAKE_TRACKS          = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL        = $(TOP_FLOW_DIR)/layers.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL          = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW_DIR)/post_pdn.tcl

# The keep-outs around the macros come from macros.tcl. They are only 5 um
# around the SRAMs, so that the read-data registers sit beside the pins.
export MACRO_PLACE_HALO     = 0 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 3 take core flops and go on into u_part0, chain 4 takes the
# sample domain and chain 5 the test clock domain.
export POST_FLOORPLAN_TCL    = $(FLOW_COMMON)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan.tcl
export SCAN_STITCH_TCL       = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_ENABLE_PORT      = scan_en
export SCAN_IN_PORT          = scan_in
export SCAN_OUT_PORT         = scan_out
export SCAN_CHAIN_CLOCKS     = core_clk core_clk core_clk core_clk sample_clk tap_tck

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Three rows of groups along the spine, 222.50 um apart, which keeps every
# spine cell within 140 um of a group (the rows stand 81 um from the spine's
# edges). Cells beyond that, at the spine's ends and in the margins, get
# groups of their own. They go in after the
# placement's repair, whose buffers they must reach too, and cover 10 um
# less than the reach, which legalization takes up.
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/spares.tcl
export SPARE_PITCH = 222.50 162.39
export SPARE_AREA  = 0 $(TOP_SPINE_SOUTH) $(TOP_CORE_WIDTH) $(TOP_SPINE_NORTH)
export SPARE_REACH = 150
export SPARE_MARGIN = 10

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair.tcl

# The south edge has only the 30 um channel for 42 pins, so two layers
# and a one-track pitch.
export IO_PLACER_H     = Metal3
export IO_PLACER_V     = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# trunk.tcl places the core clock's trunk and its taps, and lists the nets
# that the tree builder works on, so the trunk stays as placed. The builder
# balances each net's own tree and ignores the latency behind the sinks, and
# post_cts.tcl then delays each tap branch to a common arrival. The kit's
# fanout limit of 8 binds every level. The skew bound's option comes from the
# tool layer as CTS_SKEW_OPTION, and CTS_ARGS replaces the flow's own
# arguments.
export TOP_TRUNK_CELL         = sg13g2_buf_16
export TOP_TAP_CELL           = sg13g2_buf_8
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export CTS_MAX_SKEW           = 0.15
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -no_insertion_delay $(CTS_SKEW_OPTION) $(CTS_MAX_SKEW)
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/trunk.tcl

# Slow-corner arrival at the partitions' clock pins: the 0.9 ns trunk and
# 1.1 ns root budgets less 0.1 ns, for the last stage of the delay chain and
# for routing. Registers on packet and synthesizer port paths are clocked at
# TOP_PORT_LATENCY on the flow's parasitics. Sign-off's vias and slow-corner
# capacitance put them 0.15 ns later, and the specification keeps another
# 0.15 ns below the 5.1 ns cap.
export TOP_PART_PIN_LATENCY   = 1.9
export TOP_PORT_LATENCY       = 4.65

# Flat timing of the routed top T12 on sign-off's parasitics put the
# partitions' registers at 3.40 to 3.50 ns and the top's interface registers
# at 3.52 to 3.72 ns, although the flow had balanced them through the view's
# latency. The partitions' registers are therefore counted this much earlier
# when the branches are balanced and the interface is reported.
export TOP_PART_VIEW_OFFSET   = 0.15

# Delay chains: a driver at the pins, then delay cells and buffers
export TOP_CHAIN_DRIVER       = sg13g2_buf_4
export TOP_CHAIN_COARSE       = sg13g2_dlygate4sd3_1
export TOP_CHAIN_MEDIUM       = sg13g2_dlygate4sd1_1
export TOP_CHAIN_FINE         = sg13g2_buf_2

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals route up to TopMetal1, and TopMetal2 carries only the supply.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Repairs before detailed routing leave slew and load margins, because the
# routed wires of a few long nets came out 8% over the slew limit.
export SLEW_MARGIN                  = 30
export CAP_MARGIN                   = 20

export TOP_DIODE_CELL               = sg13g2_antennanp
export PRE_GLOBAL_ROUTE_TCL         = $(TOP_FLOW_DIR)/diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap fills the rows before detailed routing. Gaps of one to three sites
# take plain fill at the same time, since no decap is that narrow.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export FILL_CELLS  = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL   = 0
