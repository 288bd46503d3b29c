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
# delay. Once the tree is built, the packet and synthesizer ports are also
# timed against this virtual copy of core_clk. Its latency must be source
# latency, because network latency on a virtual clock is dropped after the
# tree is built.
set neighbour_timed [expr {$constraint_mode ne "shift"
                           && [info exists ::clock_tree_built] && $::clock_tree_built}]
if {$neighbour_timed} {
    create_clock -name core_clk_neighbour -period $core_period
    set_clock_latency -source 5.1 [get_clocks core_clk_neighbour]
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
