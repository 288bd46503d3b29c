# ============================================================================
# pins.tcl  -  corr_part ports on the south edge, eastern half
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups, west to east
# ----------------------------------------------------------------------------
set ::part_pin_groups {
    {bc_valid bc_addr bc_first bc_ref_wr bc_data part_shift}
    {rb_req rb_addr rb_valid rb_data}
    {bist_en bist_addr bist_op bist_pattern bist_compare bist_fail}
    {core_rst_n part_clk_en scan_en test_mode scan_in scan_out core_clk}
}
set ::part_pin_layer   Metal4
set ::part_pin_size    {0.30 0.80}
set ::part_pin_margin  20.0
set ::part_group_gap   4

proc part_bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

proc part_port_base {name} {
    regsub {\[\d+\]$} $name {} base
    return $base
}

# ----------------------------------------------------------------------------
# Ports by group, bits in ascending order
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set by_base [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    dict lappend by_base [part_port_base $name] $name
}

set ordered {}
set placed_bases {}
foreach group $::part_pin_groups {
    set members {}
    foreach base $group {
        if {![dict exists $by_base $base]} {
            error "pins.tcl: port $base of the pin plan is not in the netlist"
        }
        set bits [lsort -command {apply {{a b} {
            expr {[part_bit_index $a] - [part_bit_index $b]}
        }}} [dict get $by_base $base]]
        lappend members {*}$bits
        lappend placed_bases $base
    }
    lappend ordered $members
}
foreach base [dict keys $by_base] {
    if {$base ni $placed_bases} {
        error "pins.tcl: port $base has no place in the pin plan"
    }
}

# ----------------------------------------------------------------------------
# Pitch on the Metal4 track grid
# ----------------------------------------------------------------------------
set die     [$block getDieArea]
set dbu     [$block getDefUnits]
set die_x0  [expr {[$die xMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y0  [expr {[$die yMin] / double($dbu)}]
set track   0.48

set count 0
foreach members $ordered {
    incr count [llength $members]
}
set slots  [expr {$count + $::part_group_gap * ([llength $ordered] - 1)}]
set start  [expr {($die_x0 + $die_x1) / 2.0 + $::part_pin_margin}]
set span   [expr {$die_x1 - $::part_pin_margin - $start}]
set pitch  [expr {floor($span / $slots / $track) * $track}]
if {$pitch < 2 * $track} {
    error "pins.tcl: $count ports do not fit the eastern half of the south edge"
}
set x [expr {ceil($start / $track) * $track}]
puts "pins.tcl: $count ports from x = $x um at a pitch of $pitch um"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
foreach members $ordered {
    foreach name $members {
        place_pin -pin_name $name -layer $::part_pin_layer -pin_size $::part_pin_size \
            -location [list [format %.2f $x] $die_y0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    set x [expr {$x + $::part_group_gap * $pitch}]
}
