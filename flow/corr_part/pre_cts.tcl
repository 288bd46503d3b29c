# ============================================================================
# pre_cts.tcl  -  spare flops free for the tree builder
# ============================================================================

set ::env(SPARE_FLOP_STEP) release
source $::env(SPARE_FLOPS_TCL)
