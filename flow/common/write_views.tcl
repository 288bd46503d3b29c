# ============================================================================
# write_views.tcl  -  abstract and one corner's timing view of a block
# ============================================================================

set corner $::env(VIEW_CORNER)
set top    [file rootname [file tail $::env(VIEW_DB)]]

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set name  [$block getName]

# The view is written without the input drivers, which name the slow library
# and would be counted into every arc of the other corners' views.
set source   [open $::env(VIEW_SDC)]
set filtered [file join $::env(VIEW_DIR) ${name}_views.sdc]
set target   [open $filtered w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $filtered

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${name}_${corner} -cell_name $name \
    [file join $::env(VIEW_DIR) ${name}_${corner}.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $name.lef]
}
