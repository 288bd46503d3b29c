# ============================================================================
# grid_vias.tcl  -  overlapping TopVia1 arrays of the supply grid
# ============================================================================

# Where a TopMetal1 strap straddles an SRAM's edge, a rail's via stack and
# the SRAM grid's Metal5 strap both reach it with TopVia1 arrays of their own,
# and the cuts overlap or come closer than the cut spacing, as does the
# stack's Metal5 patch to the strap. The rail's whole stack is removed there.
# The rail stays on the grid through its stacks at the other straps.
set block [ord::get_db_block]
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach net_name {VDD VSS} {
    set arrays {}
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            lappend boxes $box
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} {
                continue
            }
            lappend arrays [list $box [expr {double([$box getDX]) * [$box getDY]}]]
        }
    }
    set arrays [lsort -real -index 1 $arrays]
    set centres {}
    for {set i 0} {$i < [llength $arrays]} {incr i} {
        set small [lindex $arrays $i 0]
        for {set j [expr {$i + 1}]} {$j < [llength $arrays]} {incr j} {
            set large [lindex $arrays $j 0]
            if {[$small xMin] < [$large xMax] + $reach && [$large xMin] < [$small xMax] + $reach
                    && [$small yMin] < [$large yMax] + $reach && [$large yMin] < [$small yMax] + $reach} {
                lappend centres [list [expr {([$small xMin] + [$small xMax]) / 2}] \
                    [expr {([$small yMin] + [$small yMax]) / 2}]]
                break
            }
        }
    }
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach centre $centres {
            lassign $centre cx cy
            if {abs($x - $cx) <= 1 && abs($y - $cy) <= 1
                    && ([$box isVia] || [$box getWireShapeType] eq "DRCFILL")} {
                odb::dbSBox_destroy $box
                incr removed
                break
            }
        }
    }
}
puts "grid_vias.tcl: $removed shapes of crowded rail stacks removed"
