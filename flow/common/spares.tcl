# ============================================================================
# spares.tcl  -  spare-cell groups on a grid
# ============================================================================

# Each group holds one scan flop and gates for a change of one register bit
# and a few gates in metal alone. Every input is tied, every output is open.
# Groups stand on a grid over the rows and are dropped where no logic lies
# within reach. Cells left farther than the reach from every group get a
# group of their own at their place.
# The flow sources hooks inside a procedure, so the state the procedures
# below share is global.
global spare_block spare_db spare_dbu spare_reach spare_group spare_ties spare_width spare_master \
    spare_rows spare_obstructions spare_logic spare_flops spare_centers
set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [expr {double([$spare_block getDefUnits])}]
lassign $::env(SPARE_PITCH) spare_pitch_x spare_pitch_y
# Groups are placed to cover a little less than the reach, since the
# legalizer still moves the cells around them.
set spare_reach [expr {($::env(SPARE_REACH) - $::env(SPARE_MARGIN)) * $spare_dbu}]

# Group: kind, master, and the tie net of each input
set spare_group {
    flop   sg13g2_sdfrbpq_1 {D low0 SCD low0 SCE low0 RESET_B high}
    inv0   sg13g2_inv_1     {A low0}
    inv1   sg13g2_inv_1     {A low0}
    nand2  sg13g2_nand2_1   {A high B high}
    nor2   sg13g2_nor2_1    {A low0 B low0}
    aoi21  sg13g2_a21oi_1   {A1 low1 A2 low1 B1 low1}
    oai21  sg13g2_o21ai_1   {A1 low1 A2 low1 B1 low1}
    mux2   sg13g2_mux2_1    {A0 low1 A1 low1 S high}
    buf    sg13g2_buf_1     {A low0}
    tiehi  sg13g2_tiehi     {}
    tielo0 sg13g2_tielo     {}
    tielo1 sg13g2_tielo     {}
}
set spare_ties {high {tiehi L_HI} low0 {tielo0 L_LO} low1 {tielo1 L_LO}}

set spare_width 0
foreach {kind master_name pins} $spare_group {
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares.tcl: no master $master_name"
    }
    set spare_master($kind) $master
    incr spare_width [$master getWidth]
}

# ----------------------------------------------------------------------------
# Rows and obstructions
# ----------------------------------------------------------------------------
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
        [[$row getSite] getWidth]]
}

set spare_obstructions {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        lappend spare_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Obstruction test
# ----------------------------------------------------------------------------
proc spare_free {x0 y0 x1 y1} {
    foreach box $::spare_obstructions {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Logic cells and flops as placed. Cells that the repair left on a macro
# are not yet in a row, so they count only once legalized.
set spare_logic {}
set spare_flops {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller]} {
        continue
    }
    set name [$master getName]
    if {[string match sg13g2_tie* $name] || [string match sg13g2_antenna* $name]} {
        continue
    }
    set box [$inst getBBox]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![spare_free {*}$center {*}$center]} {
        continue
    }
    lappend spare_logic $center
    if {[string match sg13g2_sdf* $name] && [$inst findITerm CLK] ne "NULL"} {
        lappend spare_flops [list {*}$center $inst]
    }
}
if {[llength $spare_logic] == 0 || [llength $spare_flops] == 0} {
    error "spares.tcl: no placed logic cells or flops"
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Nearest free place in a row for a group centred on (x, y)
proc spare_site {x y} {
    set best ""
    set step [expr {int(5.0 * $::spare_dbu)}]
    set limit [expr {int(300.0 * $::spare_dbu)}]
    foreach row $::spare_rows {
        lassign $row rx0 ry0 rx1 ry1 orient site_width
        set dy [expr {($ry0 + $ry1) / 2 - $y}]
        if {abs($dy) > $limit || ($best ne "" && abs($dy) >= [lindex $best 0])} {
            continue
        }
        for {set offset 0} {$offset <= $limit} {incr offset $step} {
            if {$best ne "" && hypot($dy, $offset) >= [lindex $best 0]} {
                break
            }
            foreach sign {1 -1} {
                set left [expr {$x + $sign * $offset - $::spare_width / 2}]
                set left [expr {$rx0 + (($left - $rx0) / $site_width) * $site_width}]
                set right [expr {$left + $::spare_width}]
                if {$left < $rx0 || $right > $rx1 || ![spare_free $left $ry0 $right $ry1]} {
                    continue
                }
                set cost [expr {hypot($dy, $left + $::spare_width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $left $ry0 $ry1 $orient]
                }
            }
        }
    }
    return $best
}

proc spare_nearest {points x y} {
    set best ""
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}$point]
        }
    }
    return $best
}

proc spare_place {index x y {limit ""}} {
    set site [spare_site $x $y]
    if {$site eq ""} {
        puts "spares.tcl: no free place near [format {%.1f %.1f} [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}]]"
        return ""
    }
    lassign $site cost left bottom top orient
    if {$limit ne "" && $cost > $limit} {
        return ""
    }
    set prefix [format "spare_%02d" $index]

    foreach {tie cell_pin} $::spare_ties {
        set tie_net($tie) [odb::dbNet_create $::spare_block ${prefix}_$tie]
    }
    set cursor $left
    foreach {kind master_name pins} $::spare_group {
        set inst [odb::dbInst_create $::spare_block $::spare_master($kind) ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus LOCKED
        incr cursor [$::spare_master($kind) getWidth]
        foreach {pin tie} $pins {
            [$inst findITerm $pin] connect $tie_net($tie)
        }
        set cells($kind) $inst
    }
    foreach {tie cell_pin} $::spare_ties {
        lassign $cell_pin kind pin
        [$cells($kind) findITerm $pin] connect $tie_net($tie)
        $tie_net($tie) setDoNotTouch 1
    }
    foreach kind [array names cells] {
        if {$kind ne "flop"} {
            $cells($kind) setDoNotTouch 1
        }
    }

    # The flop joins the clock of the nearest flop, so the tree reaches it.
    set center_x [expr {$left + $::spare_width / 2}]
    set center_y [expr {($bottom + $top) / 2}]
    set nearest [lindex [spare_nearest $::spare_flops $center_x $center_y] 3]
    set clock [[$nearest findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "spares.tcl: [$nearest getName] has no clock"
    }
    [$cells(flop) findITerm CLK] connect $clock

    lappend ::spare_obstructions [list $left $bottom $cursor $top]
    lappend ::spare_centers [list $center_x $center_y]
    puts [format "spares.tcl: %s at %.2f %.2f, %.1f um from its target, clock %s" $prefix \
        [expr {$left / $::spare_dbu}] [expr {$bottom / $::spare_dbu}] [expr {$cost / $::spare_dbu}] [$clock getName]]
    return $prefix
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
set spare_centers {}
set spare_count 0
set core [$spare_block getCoreArea]
set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {[info exists ::env(SPARE_AREA)] && $::env(SPARE_AREA) ne ""} {
    set area {}
    foreach value $::env(SPARE_AREA) {
        lappend area [expr {round($value * $spare_dbu)}]
    }
}
lassign $area area_x0 area_y0 area_x1 area_y1
set pitch_x [expr {$spare_pitch_x * $spare_dbu}]
set pitch_y [expr {$spare_pitch_y * $spare_dbu}]

# A grid point whose free place lies far off, beside a macro, is left to
# the coverage pass below, so that groups do not bunch at the macro's edge.
set grid_limit [expr {min($pitch_x, $pitch_y) / 2}]
for {set y [expr {$area_y0 + $pitch_y / 2}]} {$y < $area_y1} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$area_x0 + $pitch_x / 2}]} {$x < $area_x1} {set x [expr {$x + $pitch_x}]} {
        set nearest [spare_nearest $spare_logic $x $y]
        if {[lindex $nearest 0] > $spare_reach} {
            continue
        }
        if {[spare_place $spare_count [expr {int($x)}] [expr {int($y)}] $grid_limit] ne ""} {
            incr spare_count
        }
    }
}
set grid_count $spare_count

# ----------------------------------------------------------------------------
# Cells out of reach
# ----------------------------------------------------------------------------
for {set round 0} {$round < 50} {incr round} {
    set uncovered {}
    foreach point $spare_logic {
        if {[lindex [spare_nearest $spare_centers {*}$point] 0] > $spare_reach} {
            lappend uncovered $point
        }
    }
    if {[llength $uncovered] == 0} {
        break
    }
    set first [lindex [lsort -integer -index 0 [lsort -integer -index 1 $uncovered]] 0]
    if {[spare_place $spare_count {*}$first $spare_reach] eq ""} {
        error [format "spares.tcl: no group can be placed within reach of the cell at %.1f %.1f" \
            [expr {[lindex $first 0] / $spare_dbu}] [expr {[lindex $first 1] / $spare_dbu}]]
    }
    incr spare_count
}

global_connect

set farthest 0
foreach point $spare_logic {
    set distance [lindex [spare_nearest $spare_centers {*}$point] 0]
    if {$distance > $farthest} {
        set farthest $distance
    }
}
puts [format "spares.tcl: %d groups (%d on the grid), %d cells, farthest logic cell %.1f um from a group" \
    $spare_count $grid_count [expr {$spare_count * [llength $spare_group] / 3}] [expr {$farthest / $spare_dbu}]]
if {$farthest > $spare_reach} {
    error "spares.tcl: logic cells remain out of reach"
}
