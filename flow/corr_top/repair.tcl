# ============================================================================
# repair.tcl  -  setup repair after detailed placement
# ============================================================================

# Only setup is repaired here: hold waits for the clock tree, where the
# clocks are propagated.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
