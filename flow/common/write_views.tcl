# ============================================================================
# write_views.tcl  -  abstract and one corner's timing view of a block
# ============================================================================

set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set name  [$block getName]

# The view is written without the input drivers, which name the slow library
# and would be counted into every arc of the other corners' views.
set work     [expr {[info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : $::env(VIEW_DIR)}]
set source   [open $::env(VIEW_SDC)]
set filtered [file join $work ${name}_views.sdc]
set target   [open $filtered w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $filtered

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed block is timed from its extracted SPEF. The kit has one set of
# extraction rules, so the corner's capacitance is the nominal one scaled by
# VIEW_CAP_SCALE (1.12 for maximum RC, 0.88 for minimum), written as the
# SPEF's capacitance unit. Without VIEW_CAP_SCALE the SPEF is already the
# corner's and is read as it is. A placed block falls back to estimates.
source $::env(PLATFORM_DIR)/setRC.tcl
set extracted [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set nominal   [expr {[info exists ::env(VIEW_CAP_SCALE)] && $::env(VIEW_CAP_SCALE) ne ""}]
if {$extracted && !$nominal} {
    read_spef $::env(VIEW_SPEF)
} elseif {$extracted} {
    set scale [expr {double($::env(VIEW_CAP_SCALE))}]
    set handle [open $::env(VIEW_SPEF)]
    set text [read $handle]
    close $handle
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]
    if {$count != 1} {
        error "write_views.tcl: $::env(VIEW_SPEF) has no '*C_UNIT 1 PF' line"
    }
    set spef [file join $::env(VIEW_DIR) ${name}_${corner}.spef]
    set handle [open $spef w]
    puts -nonewline $handle $text
    close $handle
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ${name}_${corner} -cell_name $name \
    [file join $::env(VIEW_DIR) ${name}_${corner}.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $name.lef]
}
