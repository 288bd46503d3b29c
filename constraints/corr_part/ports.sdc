# ============================================================================
# ports.sdc  -  partition port budgets, drivers and loads
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Every port is registered on both sides. The partition keeps 30% of the
# period, so the top's share of each port path is the other 70%.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set external  [expr {0.7 * $core_period}]

# Clock enable
set enable [get_ports part_clk_en]
set_input_delay {*}$core_edge -max $external $enable
set_input_delay {*}$core_edge -min 0.0       $enable

# Broadcast and product shift
set broadcast [get_ports {bc_valid bc_addr[*] bc_first bc_ref_wr bc_data[*] part_shift[*]}]
set_input_delay {*}$core_edge -max $external $broadcast
set_input_delay {*}$core_edge -min 0.0       $broadcast

# Readback
set readback_in  [get_ports {rb_req rb_addr[*]}]
set readback_out [get_ports {rb_valid rb_data[*]}]
set_input_delay  {*}$core_edge -max $external $readback_in
set_input_delay  {*}$core_edge -min 0.0       $readback_in
set_output_delay {*}$core_edge -max $external $readback_out
set_output_delay {*}$core_edge -min 0.0       $readback_out

# Memory BIST
set bist_in  [get_ports {bist_en bist_addr[*] bist_op[*] bist_pattern[*] bist_compare}]
set bist_out [get_ports {bist_fail[*]}]
set_input_delay  {*}$core_edge -max $external $bist_in
set_input_delay  {*}$core_edge -min 0.0       $bist_in
set_output_delay {*}$core_edge -max $external $bist_out
set_output_delay {*}$core_edge -min 0.0       $bist_out

# Scan chains
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core_edge -max $external $scan_in
set_input_delay  {*}$core_edge -min 0.0       $scan_in
set_output_delay {*}$core_edge -max $external $scan_out
set_output_delay {*}$core_edge -min 0.0       $scan_out

# ----------------------------------------------------------------------------
# Scan and test controls
# ----------------------------------------------------------------------------
# scan_en and test_mode get no delay, because every mode fixes them by case
# analysis.
if {$constraint_mode eq "flow"} {
    set test_controls [get_ports {scan_en test_mode}]
    # The flow leaves both free so that the shift paths get hold repair. A
    # zero input delay on the core clock times their buffer trees, because a
    # maximum delay from an input without an arrival leaves every scan
    # enable pin unconstrained.
    set_input_delay {*}$core_edge 0.0 $test_controls
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
set reset [get_ports core_rst_n]
if {$constraint_mode eq "shift"} {
    # test_mode bypasses the synchronizer and the tester drives the reset like
    # any other input, so it is timed against the clock, removal included.
    set_input_delay {*}$core_edge -max $external $reset
    set_input_delay {*}$core_edge -min 0.0       $reset
} else {
    # The reset is synchronized again behind the port, so it is timed as an
    # asynchronous input: bounded to one core period, with no hold check.
    set_max_delay -ignore_clock_latency 8.695 -from $reset
    set_false_path -hold -from $reset
}
