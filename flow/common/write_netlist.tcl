# ============================================================================
# write_netlist.tcl  -  netlist view of a routed block
# ============================================================================

read_db $::env(NETLIST_DB)

# Fill cells carry no logic and no parasitics, so they are the only cells
# left out. The antenna diodes stay, because the extraction names their pins.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match $::env(NETLIST_FILL) [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
if {![llength $fillers]} {
    error "write_netlist.tcl: no cell matches $::env(NETLIST_FILL)"
}
write_verilog -remove_cells $fillers $::env(NETLIST_OUT)
