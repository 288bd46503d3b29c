# ============================================================================
# port_diodes.tcl  -  antenna diodes beside every input port
# ============================================================================

# The partition's abstract carries no antenna values, so the top cannot see
# the gates behind an input pin. A diode on each input net, beside its pin,
# protects them against the top's wiring.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "port_diodes.tcl: no master sg13g2_antennanp"
}

set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set name "port_diode_[string map {[ _ ] _} [$bterm getName]]"
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
}
puts "port_diodes.tcl: $added diodes at the input ports"

global_connect
detailed_placement
check_placement -verbose
