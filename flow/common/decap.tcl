# ============================================================================
# decap.tcl  -  decoupling cells in the free sites
# ============================================================================

# Decap goes in before detailed routing, because the router then keeps its
# wires clear of the cells' Metal1 (placed after routing, they break M1.b).
filler_placement -prefix DECAP_ $::env(DECAP_CELLS)
global_connect

set decap_count 0
set decap_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]]} {
        incr decap_count
        set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight]}]
    }
}
set dbu [[ord::get_db_block] getDefUnits]
puts [format "decap.tcl: %d decap cells, %.0f um2" $decap_count [expr {double($decap_area) / $dbu / $dbu}]]
