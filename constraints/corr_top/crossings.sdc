# ============================================================================
# crossings.sdc  -  clock-domain crossings and asynchronous inputs
# ============================================================================

# Each crossing is bounded by one core period of data delay, clock latency
# left out, and has no hold check. No crossing lies inside one clock.
set crossing_bound 8.695

# ----------------------------------------------------------------------------
# sample_clk to core_clk
# ----------------------------------------------------------------------------
set write_gray        [get_cells u_capture.u_fifo.write_gray*]
set write_gray_synced [get_cells u_capture.u_fifo.u_write_pointer_sync.first_stage*]
# Gray-coded FIFO write pointer into its two-stage synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $write_gray -to $write_gray_synced
set_false_path -hold -from $write_gray -to $write_gray_synced

set fifo_storage [get_cells u_capture.u_fifo.storage*]
set fifo_read    [get_cells u_capture.u_fifo.read_data*]
# FIFO words held in flops, read only behind the synchronized write pointer
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_storage -to $fifo_read
set_false_path -hold -from $fifo_storage -to $fifo_read

# ----------------------------------------------------------------------------
# core_clk to sample_clk
# ----------------------------------------------------------------------------
set read_gray        [get_cells u_capture.u_fifo.read_gray*]
set read_gray_synced [get_cells u_capture.u_fifo.u_read_pointer_sync.first_stage*]
# Gray-coded FIFO read pointer into its two-stage synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $read_gray -to $read_gray_synced
set_false_path -hold -from $read_gray -to $read_gray_synced

# ----------------------------------------------------------------------------
# tap_tck to core_clk
# ----------------------------------------------------------------------------
set run_request [get_cells u_mbist.u_tap.run*]
set run_synced  [get_cells u_mbist.u_run_sync.first_stage*]
# BIST run request, a level, into its two-stage synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $run_request -to $run_synced
set_false_path -hold -from $run_request -to $run_synced

# ----------------------------------------------------------------------------
# core_clk to tap_tck
# ----------------------------------------------------------------------------
set bist_status        [get_cells {u_mbist.done* u_mbist.u_march.bist_running* u_mbist.fail_flags*}]
set bist_status_synced [get_cells u_mbist.u_status_sync.first_stage*]
# BIST done, running and fail flags as one value into a two-stage synchronizer,
# taken on the test side only when two successive samples agree
set_max_delay -ignore_clock_latency $crossing_bound -from $bist_status -to $bist_status_synced
set_false_path -hold -from $bist_status -to $bist_status_synced

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------
if {$constraint_mode eq "shift"} {
    # test_mode bypasses the synchronizers and the tester drives each reset
    # like any other input, so it is timed against its clock, removal included.
    set_input_delay  {*}$core_edge   -max $budget(other) [get_ports core_rst_n]
    set_input_delay  {*}$core_edge   -min 0.0            [get_ports core_rst_n]
    set_input_delay  {*}$sample_edge -max $budget(other) [get_ports sample_rst_n]
    set_input_delay  {*}$sample_edge -min 0.0            [get_ports sample_rst_n]
    set_input_delay  {*}$test_edge   -max $budget(tap)   [get_ports tap_trst_n]
    set_input_delay  {*}$test_edge   -min 0.0            [get_ports tap_trst_n]
} else {
    # Each reset is asserted asynchronously and released through reset
    # synchronizers, so it is bounded like a crossing, with no hold check.
    set resets [get_ports {core_rst_n sample_rst_n tap_trst_n}]
    set_max_delay -ignore_clock_latency $crossing_bound -from $resets
    set_false_path -hold -from $resets
}
