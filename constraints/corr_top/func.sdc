# ============================================================================
# func.sdc  -  top-level constraints, functional mode
# ============================================================================

set constraint_mode func
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Mission mode: scan shift and the clock gates' test enable are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir crossings.sdc]
