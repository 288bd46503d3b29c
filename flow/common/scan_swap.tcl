# ============================================================================
# scan_swap.tcl  -  every flop swapped for its scan twin
# ============================================================================

# scan_replace is not available here, and on IHP it crashes once the grid
# exists, so the swap is done on the database before the power grid is built.
set ::scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_net [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$enable_net eq "NULL"} {
    error "scan_swap.tcl: no net for port $::env(SCAN_ENABLE_PORT)"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twins have two more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name with the same connections.
proc scan_rebuild {block inst twin enable_net} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set origin [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block $twin $name]
    if {$scan eq "NULL"} {
        error "scan_swap.tcl: cannot create $name"
    }
    foreach {pin net} $connections {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan_swap.tcl: [$twin getName] has no pin $pin"
        }
        $iterm connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    $scan setOrient $orient
    $scan setLocation {*}$origin
    if {$status ne "NONE"} {
        $scan setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
}

set swapped 0
set already 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $name]} {
        set twin [$db findMaster [dict get $::scan_twins $name]]
        if {$twin eq "NULL"} {
            error "scan_swap.tcl: no master [dict get $::scan_twins $name]"
        }
        scan_rebuild $block $inst $twin $enable_net
        incr swapped
    } elseif {[string match sg13g2_sdf* $name]} {
        incr already
    }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] \
            && [$master getName] ne "sg13g2_slgcp_1" && [$master getType] ne "BLOCK"} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left] > 0} {
    error "scan_swap.tcl: [llength $left] flops or latches without a scan twin: [lrange $left 0 9]"
}
puts "scan_swap.tcl: $swapped flops swapped for scan flops, $already were scan flops already"
