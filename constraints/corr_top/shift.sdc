# ============================================================================
# shift.sdc  -  top-level constraints, scan shift
# ============================================================================

set constraint_mode shift
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift: every flop takes its scan input and every clock gate is open.
# The wrappers hold the SRAMs' memory enables low while scan_en is high, so
# the macros' input checks drop out through their own conditions.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir crossings.sdc]
