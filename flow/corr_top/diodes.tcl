# ============================================================================
# diodes.tcl  -  antenna diodes at the partitions' boundary pins
# ============================================================================

# The partition's abstract has no antenna values, so neither the router nor
# its checks see the gates behind a partition's input or the drivers behind
# its output. Each input pin gets a diode beside it, and so does every gate
# that a partition output drives.
set diode_master [[ord::get_db] findMaster $::env(TOP_DIODE_CELL)]
if {$diode_master eq "NULL"} {
    error "diodes.tcl: no master $::env(TOP_DIODE_CELL)"
}
set block [ord::get_db_block]

proc ::pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::add_diode {name net x y} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_DIODE_CELL)] $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set inputs 0
set loads  0
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "corr_part"} {
        continue
    }
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set tag [regsub -all {[^A-Za-z0-9]} "[$part getName]_[[$iterm getMTerm] getName]" _]
        if {[$iterm isInputSignal]} {
            add_diode diode_$tag $net {*}[pin_centre $iterm]
            incr inputs
            continue
        }
        set count 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
                add_diode diode_${tag}_$count $net {*}[pin_centre $load]
                incr count
                incr loads
            }
        }
    }
}
puts "diodes.tcl: $inputs diodes at partition inputs, $loads at gates driven by partitions"

global_connect
detailed_placement
check_placement -verbose
