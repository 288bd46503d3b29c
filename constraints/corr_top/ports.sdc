# ============================================================================
# ports.sdc  -  top-level port budgets, drivers and loads
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {synth_fcw[*] synth_phase[*] synth_strobe}]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# External delay of each interface, counted from the mean clock arrival at
# its registers. In scan shift every port has 10 ns of the 40 ns period.
set budget(packet) 3.9
set budget(sample) 13.0
set budget(synth)  4.3
set budget(tap)    10.0
set budget(other)  4.0
if {$constraint_mode eq "shift"} {
    foreach interface [array names budget] {
        set budget($interface) 10.0
    }
}

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival core_clk]
set sample_edge [at_mean_arrival sample_clk]
set test_edge   [at_mean_arrival tap_tck]

# ----------------------------------------------------------------------------
# Packet ports (core_clk)
# ----------------------------------------------------------------------------
set packet_in  [get_ports {pkt_in_data[*] pkt_in_valid pkt_in_last pkt_out_ready}]
set packet_out [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid pkt_out_last}]
set_input_delay  {*}$core_edge -max $budget(packet) $packet_in
set_input_delay  {*}$core_edge -min 0.0             $packet_in
set_output_delay {*}$core_edge -max $budget(packet) $packet_out
set_output_delay {*}$core_edge -min 0.0             $packet_out

# ----------------------------------------------------------------------------
# Synthesizer ports (core_clk)
# ----------------------------------------------------------------------------
set synth_out [get_ports {synth_fcw[*] synth_phase[*] synth_strobe}]
set_output_delay {*}$core_edge -max $budget(synth) $synth_out
set_output_delay {*}$core_edge -min 0.0            $synth_out

# ----------------------------------------------------------------------------
# Neighbours at 5.1 ns
# ----------------------------------------------------------------------------
# The same budgets again against the neighbours' clock, added to the ones above.
if {$neighbour_timed} {
    set_input_delay  -clock $neighbour_late  -add_delay -max $budget(packet) $packet_in
    set_input_delay  -clock $neighbour_late  -add_delay -min 0.0             $packet_in
    set_output_delay -clock $neighbour_late  -add_delay -max $budget(packet) $packet_out
    set_output_delay -clock $neighbour_early -add_delay -min 0.0             $packet_out
    set_output_delay -clock $neighbour_late  -add_delay -max $budget(synth)  $synth_out
    set_output_delay -clock $neighbour_early -add_delay -min 0.0             $synth_out
}

# ----------------------------------------------------------------------------
# Sample input (sample_clk)
# ----------------------------------------------------------------------------
set sample_in [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$sample_edge -max $budget(sample) $sample_in
set_input_delay {*}$sample_edge -min 0.0             $sample_in

# ----------------------------------------------------------------------------
# Test access port (tap_tck)
# ----------------------------------------------------------------------------
# tap_tdo is launched on the falling edge and taken by the tester on the
# next rising edge, so its budget counts from the rising edge like the inputs.
set tap_in  [get_ports {tap_tms tap_tdi}]
set tap_out [get_ports tap_tdo]
set_input_delay  {*}$test_edge -max $budget(tap) $tap_in
set_input_delay  {*}$test_edge -min 0.0          $tap_in
set_output_delay {*}$test_edge -max $budget(tap) $tap_out
set_output_delay {*}$test_edge -min 0.0          $tap_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 3 run on core_clk, chain 4 on sample_clk and chain 5 on tap_tck.
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set sample_scan_in  [get_ports {scan_in[4]}]
set sample_scan_out [get_ports {scan_out[4]}]
set test_scan_in    [get_ports {scan_in[5]}]
set test_scan_out   [get_ports {scan_out[5]}]

set_input_delay  {*}$core_edge   -max $budget(other) $core_scan_in
set_input_delay  {*}$core_edge   -min 0.0            $core_scan_in
set_output_delay {*}$core_edge   -max $budget(other) $core_scan_out
set_output_delay {*}$core_edge   -min 0.0            $core_scan_out

set_input_delay  {*}$sample_edge -max $budget(other) $sample_scan_in
set_input_delay  {*}$sample_edge -min 0.0            $sample_scan_in
set_output_delay {*}$sample_edge -max $budget(other) $sample_scan_out
set_output_delay {*}$sample_edge -min 0.0            $sample_scan_out

set_input_delay  {*}$test_edge   -max $budget(other) $test_scan_in
set_input_delay  {*}$test_edge   -min 0.0            $test_scan_in
set_output_delay {*}$test_edge   -max $budget(other) $test_scan_out
set_output_delay {*}$test_edge   -min 0.0            $test_scan_out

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
    # The tester drives both at 25 MHz with every clock in step, so against the
    # sample and test clocks the flow would only see false crossings with a
    # 15 ps window. The shift mode times those pins against their own clocks.
    set_false_path -from $test_controls -to [get_clocks {sample_clk tap_tck}]
}
