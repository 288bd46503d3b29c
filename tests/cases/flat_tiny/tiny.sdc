# ============================================================================
# tiny.sdc  -  constraints of the two-level test design
# ============================================================================

create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_input_delay  -clock core_clk 1.0 [get_ports {d rst_n}]
set_output_delay -clock core_clk 1.0 [get_ports q]
set_load 0.01 [get_ports q]
