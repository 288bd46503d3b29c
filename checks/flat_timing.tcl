# ============================================================================
# flat_timing.tcl  -  setup and hold of the flat design, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

puts "RESULT unannotated [unannotated_drivers]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
    puts "RESULT $check [worst_slack -$side] [total_negative_slack -$side]"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(CHECK_PATHS).setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(CHECK_PATHS).hold.rpt
puts "CHECK SCRIPT DONE"
