# ============================================================================
# clocks.sdc  -  top-level clocks, margins and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives every clock at 25 MHz during scan shift.
if {$constraint_mode eq "shift"} {
    set core_period   40.0
    set sample_period 40.0
    set test_period   40.0
} else {
    set core_period   8.695
    set sample_period 32.552
    set test_period   40.0
}
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
create_clock -name tap_tck    -period $test_period   [get_ports tap_tck]

# ----------------------------------------------------------------------------
# Neighbours' clock
# ----------------------------------------------------------------------------
# The fronthaul and synthesizer blocks are balanced to 5.1 ns of insertion
# delay at the slow corner. Once the tree is built, the packet and synthesizer
# ports are also timed against this virtual copy of core_clk. Its latency must
# be source latency, because network latency on a virtual clock is dropped
# after the tree is built.
#
# The neighbours' trees are built of the same cells as the top's and speed up
# with them, so the typical and fast corners scale the 5.1 ns by the ratio of
# the top's own mean core_clk arrival to its slow-corner value (3.47, 2.16
# and 1.44 ns in sign-off timing of the routed top). Held at 5.1 ns at the
# fast corner, output hold would need over 5 ns of data path there, which is
# about 11 ns at the slow corner and beyond setup.
set neighbour_scale  [dict create slow 1.0 typical 0.62 fast 0.41]
set neighbour_timed  [expr {$constraint_mode ne "shift"
                            && [info exists ::clock_tree_built] && $::clock_tree_built}]
if {$neighbour_timed && $constraint_mode eq "flow"} {
    # The flow has both corners in one session. Setup and input hold are
    # timed against the slow figure, and output hold against a second copy at
    # the fast one. The early copy would put the neighbours 2.7 ns ahead of the
    # port registers at the slow corner, so input hold at the fast corner is
    # left to each sign-off corner's own figure.
    create_clock -name core_clk_neighbour -period $core_period
    set_clock_latency -source 5.1 [get_clocks core_clk_neighbour]
    create_clock -name core_clk_neighbour_early -period $core_period
    set_clock_latency -source [expr {5.1 * [dict get $neighbour_scale fast]}] \
        [get_clocks core_clk_neighbour_early]
    set neighbour_late  core_clk_neighbour
    set neighbour_early core_clk_neighbour_early
} elseif {$neighbour_timed} {
    set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
    create_clock -name core_clk_neighbour -period $core_period
    set_clock_latency -source [expr {5.1 * [dict get $neighbour_scale $role]}] \
        [get_clocks core_clk_neighbour]
    set neighbour_late  core_clk_neighbour
    set neighbour_early core_clk_neighbour
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_max_fanout 8 [current_design]
