# ============================================================================
# bist.sdc  -  partition constraints, memory BIST
# ============================================================================

set constraint_mode bist
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# BIST runs at the functional clock with scan and the test enable off, as in
# func. The SRAMs take BIST inputs on pins of their own, which the macro
# views check against the shared clock net in every mode, and *_BIST_EN has
# no arc, so a case value on it would change no path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraint_dir ports.sdc]
