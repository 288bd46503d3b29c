# ============================================================================
# flat_timing.tcl  -  setup and hold of the flat design, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

report_annotation

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
    puts "RESULT $check [worst_slack -$side] [total_negative_slack -$side]"
}

# The worst path over every group, since the reports below list the groups
# one after another.
foreach {check side} {setup max hold min} {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$end eq ""} {
        continue
    }
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts [format "RESULT worst_%s %.4f %s %s %s %s %s" $check [get_property $end slack] [string map {" " _} [$end check_role]] \
        [expr {$launch eq "" ? "none" : [get_name $launch]}] [expr {$capture eq "" ? "none" : [get_name $capture]}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $::env(CHECK_PATHS).setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $::env(CHECK_PATHS).hold.rpt
puts "CHECK SCRIPT DONE"
