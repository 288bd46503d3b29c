# ============================================================================
# post_pdn.tcl  -  supply grid clean-up and supply taps
# ============================================================================

source [file join [file dirname [info script]] grid_vias.tcl]
source [file join [file dirname [info script]] taps.tcl]
