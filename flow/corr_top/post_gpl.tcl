# ============================================================================
# post_gpl.tcl  -  scan chains and spare cells after global placement
# ============================================================================

source $::env(TOP_SCAN_TCL)
source $::env(SPARES_TCL)
