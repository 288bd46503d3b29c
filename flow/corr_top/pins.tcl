# ============================================================================
# pins.tcl  -  top-level ports on their die edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The spine and the central channels are found from the placed partitions.
set die          [$block getDieArea]
set centre_x     [expr {([$die xMin] + [$die xMax]) / 2}]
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
    if {[$box xMax] <= $centre_x} {
        set channel_west [expr {max($channel_west, [$box xMax])}]
    } else {
        set channel_east [expr {min($channel_east, [$box xMin])}]
    }
}
if {$spine_top <= $spine_bottom || $channel_east <= $channel_west} {
    error "pins.tcl: partitions not placed, no spine or channel found"
}
set spine_bottom [expr {$spine_bottom / double($dbu)}]
set spine_top    [expr {$spine_top / double($dbu)}]
set channel_west [expr {$channel_west / double($dbu)}]
set channel_east [expr {$channel_east / double($dbu)}]
set spine_range  [format "%.2f-%.2f" [expr {$spine_bottom + 20}] [expr {$spine_top - 20}]]
set south_range  [format "%.2f-%.2f" [expr {$channel_west + 2}] [expr {$channel_east - 2}]]

proc ::ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "pins.tcl: no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# West edge: sample input, test access and scan
# ----------------------------------------------------------------------------
set west_ports [ports_named {
    sample_clk sample_rst_n smp_valid smp_i[*] smp_q[*]
    tap_tck tap_trst_n tap_tms tap_tdi tap_tdo
    scan_en test_mode scan_in[*] scan_out[*]
}]
set_io_pin_constraint -pin_names $west_ports -region left:$spine_range
set_io_pin_constraint -pin_names [ports_named {smp_i[*] smp_q[*]}] -group -order

# ----------------------------------------------------------------------------
# South edge, central channel: packets, core clock and reset
# ----------------------------------------------------------------------------
set south_ports [ports_named {
    pkt_in_data[*] pkt_in_valid pkt_in_last pkt_in_ready
    core_clk core_rst_n
    pkt_out_data[*] pkt_out_valid pkt_out_last pkt_out_ready
}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_range

# ----------------------------------------------------------------------------
# East edge: synthesizer outputs
# ----------------------------------------------------------------------------
set east_ports [ports_named {synth_fcw[*] synth_phase[*] synth_strobe}]
set_io_pin_constraint -pin_names $east_ports -region right:$spine_range

# Every signal port must have an edge above.
set placed_ports [concat $west_ports $south_ports $east_ports]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
        error "pins.tcl: port [$bterm getName] has no edge"
    }
}
