# ============================================================================
# post_gpl.tcl  -  scan chains and spare cells after global placement
# ============================================================================

source $::env(SCAN_STITCH_TCL)
source $::env(SPARES_TCL)
