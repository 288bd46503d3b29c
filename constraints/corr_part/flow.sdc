# ============================================================================
# flow.sdc  -  partition constraints for placement and routing
# ============================================================================

set constraint_mode flow
set constraint_dir  [file dirname [info script]]

# Functional clocks with scan_en and test_mode left without case analysis, so
# that repair also sees the hold checks of the shift paths. The sign-off
# modes fix both inputs.
source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir ports.sdc]
