# ============================================================================
# post_cts.tcl  -  constraints on the built tree, then timing repair
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)

set ::env(SPARE_FLOP_STEP) lock
source $::env(SPARE_FLOPS_TCL)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
