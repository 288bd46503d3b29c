# ============================================================================
# clocks.sdc  -  partition clock, margins and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# The tester drives the clock at 25 MHz during scan shift.
if {$constraint_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 8.695
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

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
