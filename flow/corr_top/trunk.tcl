# ============================================================================
# trunk.tcl  -  core clock trunk from its pin to the spine centre
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spine and central channel from the placed partitions
# ----------------------------------------------------------------------------
set die          [$block getDieArea]
set centre_y     [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top    [$die yMax]
set channel_west [$die xMin]
set channel_east [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $centre_y} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
    if {[$box xMax] <= ([$die xMin] + [$die xMax]) / 2} {
        set channel_west [expr {max($channel_west, [$box xMax])}]
    } else {
        set channel_east [expr {min($channel_east, [$box xMin])}]
    }
}
if {$spine_top <= $spine_bottom || $channel_east <= $channel_west} {
    error "trunk.tcl: partitions not placed, no spine or channel found"
}
set trunk_x [expr {($channel_west + $channel_east) / 2}]

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------
# The central channel has no rows, so the pin's wire runs the channel's
# length to the first buffer at the spine's south edge. The second stands at
# the spine centre and drives the tap that every core clock sink hangs from.
set master [[ord::get_db] findMaster $::env(TOP_TRUNK_CELL)]
if {$master eq "NULL"} {
    error "trunk.tcl: no master $::env(TOP_TRUNK_CELL)"
}
set clock_net [$block findNet core_clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

set stops [list \
    trunk_south [expr {$spine_bottom + round(6.0 * $dbu)}] \
    trunk_centre [expr {($spine_bottom + $spine_top) / 2}]]
set feed $clock_net
set ::top_trunk_cells {}
foreach {name y} $stops {
    set buffer [odb::dbInst_create $block $master clk_$name]
    $buffer setLocation [expr {$trunk_x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block clk_${name}_out]
    $feed setSigType CLOCK
    [$buffer findITerm X] connect $feed
    lappend ::top_trunk_cells clk_$name
    puts [format "trunk %s at %.2f %.2f" clk_$name [expr {$trunk_x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set tap $feed
$tap rename clk_spine_tap

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The spine tap drives the unit gates and two buffers of its own, one for
# the free-running registers and one for the partitions' clock pins, so that
# each branch can be delayed by itself once the trees stand. The gates are
# moved beside the tap, because the tree builder leaves a net of so few sinks
# unbuffered, and the tap's wire out to gates at both ends of the spine took
# over 1 ns.
set tap_master [[ord::get_db] findMaster $::env(TOP_TAP_CELL)]
proc ::tap_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_tap]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    return $net
}
set centre_x [expr {$trunk_x - [$tap_master getWidth] / 2}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
set free_tap [tap_buffer clk_free $tap_master $tap $centre_x [expr {$centre_y - round(4 * 3.78 * $dbu)}]]
set part_tap [tap_buffer clk_part $tap_master $tap $centre_x [expr {$centre_y + round(4 * 3.78 * $dbu)}]]

set ::top_branch_entries [list clk_free clk_part]
set gates 0
set free 0
foreach iterm $sinks {
    $iterm disconnect
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "corr_part"} {
        $iterm connect $part_tap
    } elseif {$master_name eq "sg13g2_slgcp_1"} {
        $iterm connect $tap
        lappend ::top_branch_entries [$inst getName]
        set offset [expr {round((($gates % 4) - 1.5) * 12.0 * $dbu)}]
        set row [expr {$gates < 4 ? -2 : 2}]
        $inst setLocation [expr {$centre_x + $offset}] [expr {$centre_y + round($row * 3.78 * $dbu)}]
        incr gates
    } else {
        $iterm connect $free_tap
        incr free
    }
}
puts "trunk: $gates gates on [$tap getName], $free registers on [$free_tap getName]"

# A gate behind another gate takes its clock ahead of the outer gate's
# registers, which get a buffer of their own, so that the inner gate's own
# delay does not put its registers behind the others.
set inner_nets {}
set outer_nets [list [$free_tap getName] [$part_tap getName]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [[$inst findITerm CLK] getNet] ne $tap} {
        continue
    }
    set outer [[$inst findITerm GCLK] getNet]
    set inner {}
    foreach load [$outer getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend inner $load
            lappend inner_nets [[[$load getInst] findITerm GCLK] getNet]
        }
    }
    if {[llength $inner] == 0} {
        lappend outer_nets [$outer getName]
        continue
    }
    set name clk_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]_registers
    lassign [$inst getLocation] x y
    set registers [tap_buffer $name $tap_master $outer $x $y]
    foreach load [$outer getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $inner $load] < 0 && [[$load getInst] getName] ne $name} {
            $load disconnect
            $load connect $registers
        }
    }
    lappend outer_nets [$registers getName]
    puts "trunk: [llength $inner] gates behind [$inst getName] ahead of its registers"
}

global_connect
detailed_placement
set_dont_touch [get_cells $::top_trunk_cells]
set_dont_touch [get_nets {core_clk clk_trunk_south_out}]

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------
# The tree is built from the tap and below every clock gate and tap buffer,
# so that the trunk stays as placed. Nets behind a gate get a tree only when
# they are listed. Trees are built in the order given, deepest first.
set tree_nets [concat [lmap net $inner_nets {$net getName}] $outer_nets [list [$tap getName] sample_clk tap_tck]]
puts "trunk: trees on [llength $tree_nets] nets: $tree_nets"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
