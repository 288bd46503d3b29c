# ============================================================================
# taps.tcl  -  supply taps on the north and south TopMetal2 straps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# Outermost TopMetal2 strap of a net towards one edge, as {xmin ymin xmax ymax}
proc ::edge_strap {net_name edge} {
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set best {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$best eq ""
                || ($edge eq "north" && [lindex $shape 3] > [lindex $best 3])
                || ($edge eq "south" && [lindex $shape 1] < [lindex $best 1])} {
                set best $shape
            }
        }
    }
    if {$best eq ""} {
        error "taps.tcl: no TopMetal2 strap on $net_name"
    }
    return $best
}

# Margins and the central channel hold the top's north-south TopMetal1, so an
# edge with three taps puts them there. An edge with two puts them over the
# partitions' middles.
set columns {}
set halves  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_part"} {
        set box [$inst getBBox]
        lappend columns [$box xMin] [$box xMax]
        lappend halves [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set columns [lsort -integer -unique $columns]
set halves  [lsort -integer -unique $halves]
if {[llength $columns] != 4 || [llength $halves] != 2} {
    error "taps.tcl: partitions not placed as a 2 x 2 array"
}
lassign $columns west_edge channel_west channel_east east_edge
set three [list [expr {$west_edge / 2}] [expr {($channel_west + $channel_east) / 2}] \
    [expr {([$die xMax] + $east_edge) / 2}]]

# The grid's own supply pins give way to the taps.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

# Five taps per rail: VDD three south and two north, VSS the other way round.
set plan [list VDD south $three VDD north $halves VSS north $three VSS south $halves]
set half_width [expr {25 * $dbu}]

foreach {net_name edge positions} $plan {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    lassign [edge_strap $net_name $edge] -> strap_bottom -> strap_top
    foreach x $positions {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$x - $half_width}] $strap_bottom \
            [expr {$x + $half_width}] $strap_top
        $pin setPlacementStatus FIRM
        puts [format "tap %s %s TopMetal2 %.2f %.2f" $net_name $edge \
            [expr {$x / double($dbu)}] [expr {($strap_bottom + $strap_top) / 2.0 / $dbu}]]
    }
}

foreach net_name {VDD VSS} {
    set taps [llength [[$block findBTerm $net_name] getBPins]]
    if {$taps != 5} {
        error "taps.tcl: $net_name has $taps pins, not 5"
    }
}
