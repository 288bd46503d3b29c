# ============================================================================
# port_latency.tcl  -  clock arrival at the port registers, every corner
# ============================================================================

# ----------------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------------
set corners $::env(LATENCY_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LATENCY_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
foreach lef $::env(LATENCY_LEFS) {
    read_lef $lef
}
read_def $::env(LATENCY_DEF)
foreach corner $corners {
    read_spef -corner $corner $::env(LATENCY_SPEF_$corner)
}

# The mode's own constraints, read as sign-off reads them behind a built tree
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)

# ----------------------------------------------------------------------------
# Registers of each port group
# ----------------------------------------------------------------------------
# An input's registers are the data endpoints of its fanout, an output's the
# startpoints of its fanin. Each is timed at its clock pin.
proc group_clock_pins {ports} {
    set pins {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set found [get_fanout -from $port -endpoints_only]
        } else {
            set found [get_fanin -to $port -startpoints_only]
        }
        foreach pin $found {
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
            if {$clock_pin ne ""} {
                dict set pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return [dict values $pins]
}

set out [open $::env(LATENCY_OUT) w]
foreach group $::env(LATENCY_GROUPS) {
    set ports [get_ports $::env(LATENCY_PORTS_$group)]
    set pins  [group_clock_pins $ports]
    if {![llength $pins]} {
        error "port_latency.tcl: no registers on the $group ports"
    }
    foreach corner $corners {
        set times {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "port_latency.tcl: no rising core_clk arrival at [get_full_name $pin]"
            }
            lappend times [expr {($early + $late) / 2.0}]
        }
        set times [lsort -real $times]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "latency\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $group $corner [llength $times] \
            [lindex $times 0] $mean [lindex $times end]]
    }
}
close $out
puts "port latency: [file tail $::env(LATENCY_OUT)]"
