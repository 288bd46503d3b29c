# ============================================================================
# pdn.tcl  -  power grid of the correlator top level
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Geometry from the placed partitions
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]

set channel_west 0.0
set channel_east $die_width
set west_margin  $die_width
set east_margin  $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part"} {
        continue
    }
    set box  [$inst getBBox]
    set xmin [expr {[$box xMin] / double($dbu)}]
    set xmax [expr {[$box xMax] / double($dbu)}]
    if {$xmax <= $die_width / 2.0} {
        set channel_west [expr {max($channel_west, $xmax)}]
        set west_margin  [expr {min($west_margin, $xmin)}]
    } else {
        set channel_east [expr {min($channel_east, $xmin)}]
        set east_margin  [expr {min($east_margin, $die_width - $xmax)}]
    }
}
if {$channel_east <= $channel_west || $west_margin < 40.0 || $east_margin < 40.0} {
    error "pdn.tcl: partitions not placed as a 2 x 2 array"
}

# Every computed offset, spacing and pitch lands on a 0.01 um grid.
proc ::on_grid {value} {
    return [format "%.2f" [expr {round($value * 100.0) / 100.0}]]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains {CORE}

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1, upright. The stripes are cut where they would cross a partition,
# which leaves them in the spine only. Margins and central channels carry
# wide pairs over the full height, because that is the only north-south metal
# of the top's own where the partitions stand. A stripe's offset is the centre
# line of its first strap. Straps keep 4 um from the partitions, since the grid
# drops any strap that comes within 3 um of one, and a pair must end half a
# strap inside the core, which limits the margin straps to 20 um.
set spine_width   10.0
set spine_pitch   60.0
set margin_width  20.0
set margin_gap     3.0
set channel_width  9.0
set clearance      4.0
set channel_gap   [on_grid [expr {($channel_east - $channel_west) - 2 * $channel_width - 2 * $clearance}]]

proc ::tm1_pair {left width gap} {
    set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $gap -starts_with POWER \
        -offset [on_grid [expr {$left + $width / 2.0}]] -pitch [on_grid $die_width] -number_of_straps 1
}
tm1_pair [expr {$west_margin - $clearance - 2 * $margin_width - $margin_gap}] $margin_width $margin_gap
tm1_pair [expr {$die_width - $east_margin + $clearance}] $margin_width $margin_gap
tm1_pair [expr {$channel_west + $clearance}] $channel_width $channel_gap

# Spine stripes between the margin pairs and the channel pair
set spine_segments [list \
    [expr {$west_margin + 10.0}] [expr {$channel_west - 10.0}] \
    [expr {$channel_east + 10.0}] [expr {$die_width - $east_margin - 10.0}]]
foreach {from to} $spine_segments {
    set pair_extent [expr {$spine_pitch / 2.0 + $spine_width}]
    set count [expr {int(($to - $from - $pair_extent) / $spine_pitch) + 1}]
    set first [expr {$from + ($to - $from - ($count - 1) * $spine_pitch - $pair_extent) / 2.0}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $spine_width -starts_with POWER \
        -spacing [expr {$spine_pitch / 2.0 - $spine_width}] \
        -offset [on_grid [expr {$first + $spine_width / 2.0}]] -pitch $spine_pitch -number_of_straps $count
}

# TopMetal2 across the whole die, alternating rails, with an outermost strap
# on each edge for the supply taps. Each rail's strap is a pair of 22 um
# straps 6 um apart, because the kit's extra rules want a slit in any
# TopMetal2 wider than 30 um (Slt.c.TM2).
set strap_width 22.0
set strap_gap    6.0
set strap_extent [expr {2 * $strap_width + $strap_gap}]
set strap_step  [on_grid $::env(TOP_STRAP_PITCH)]
set strap_count [expr {int(($core_height - 4.0 - $strap_extent) / $strap_step) + 1}]
foreach shift [list 0.0 [expr {$strap_width + $strap_gap}]] {
    add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -starts_with POWER \
        -spacing [on_grid [expr {$strap_step - $strap_width}]] -pitch [on_grid [expr {2 * $strap_step}]] \
        -offset [on_grid [expr {2.0 + $shift + $strap_width / 2.0}]] -extend_to_boundary
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions: their TopMetal1 strap pins join the TopMetal2 straps above
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -macro -cells {corr_part} -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Spine SRAMs: Metal5 across their upright Metal4 supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name srams -macro \
    -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
