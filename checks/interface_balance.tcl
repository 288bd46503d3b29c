# ============================================================================
# interface_balance.tcl  -  registers on both sides of each partition port
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

report_annotation

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# Flops and latches of the clock are measured. Clock gates and SRAMs at a
# partition port are only counted.
set clock [get_clocks $::env(CHECK_CLOCK)]
set kind_of [dict create]
set pin_of  [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    if {[get_property $cell is_macro]} {
        dict set kind_of $name sram
    } elseif {[string match *lgcp* [get_property $cell ref_name]]} {
        dict set kind_of $name clock_gate
    } else {
        dict set kind_of $name register
        dict set pin_of $name $pin
    }
}

proc level_of {name} {
    return [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
}

# Cells at the ends of a port that are not sequential (port diodes, buffers
# held constant by the mode) are dropped.
proc cell_kind {cell} {
    set name [get_full_name $cell]
    if {[dict exists $::kind_of $name]} {
        return [dict get $::kind_of $name]
    }
    if {[get_property $cell is_sequential]} {
        return other_clock
    }
    return ""
}

# ----------------------------------------------------------------------------
# Ends of every partition port
# ----------------------------------------------------------------------------
# The scan ports are timed in the shift mode and the clock pin is the tree
# itself, so both are left out.
set used [dict create]
foreach {instance spef} $::env(CHECK_SPEFS) {
    if {$instance eq "-"} {
        continue
    }
    puts "RESULT copy $instance"
    set count 0
    foreach pin [get_pins $instance/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {[regexp {^(scan_|core_clk$)} $port] || [get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        incr count
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "input"} {
            set role launch
            set outside [get_fanin -to $pin -startpoints_only -only_cells]
            set inside  [get_fanout -from $pin -endpoints_only -only_cells]
        } else {
            set role capture
            set inside  [get_fanin -to $pin -startpoints_only -only_cells]
            set outside [get_fanout -from $pin -endpoints_only -only_cells]
        }
        foreach {side cells} [list top $outside part $inside] {
            foreach cell [lsort -unique $cells] {
                set kind [cell_kind $cell]
                if {$kind eq ""} {
                    continue
                }
                set cell_name [get_full_name $cell]
                set level [level_of $cell_name]
                set wanted [expr {$side eq "top" ? "top" : $instance}]
                if {$kind ne "register"} {
                    puts "RESULT left $name $kind $cell_name"
                } elseif {$level ne $wanted} {
                    puts "RESULT left $name [expr {$level eq "top" ? "feedthrough" : "other_copy"}] $cell_name"
                } else {
                    puts "RESULT end $name $role $side $cell_name"
                    dict set used $cell_name 1
                }
            }
        }
    }
    puts "RESULT ports $instance $count"

    set arrival [get_property [get_pins $instance/$::env(CHECK_CLOCK)] arrival_max_rise]
    puts "RESULT pin $instance [expr {$arrival eq "" || $arrival > 1e20 ? "none" : $arrival}]"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
foreach name [dict keys $used] {
    set arrival [get_property [dict get $pin_of $name] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
        set arrival none
    }
    puts "RESULT arrival $name $arrival"
}
puts "CHECK SCRIPT DONE"
