# ============================================================================
# timing_windows.tcl  -  arrival windows of cell pins, one corner
# ============================================================================

source [file join [file dirname [info script]] .. .. checks flat_design.tcl]

foreach variable {WINDOWS_ROWS WINDOWS_LEAVES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "CHECK ERROR $variable is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_units
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_annotation

# ----------------------------------------------------------------------------
# Pins of each model
# ----------------------------------------------------------------------------
# Standard cells give every output, and sequential cells and clock gates
# their clock and data inputs as well. Macros give their clock inputs only.
proc model_pins {model} {
    set memory [expr {[get_property $model is_memory] || [get_property $model is_macro]}]
    set sequential [expr {[get_property $model is_sequential] || [get_property $model is_clock_gate]}]
    set pins {}
    set ports [$model liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        if {[$port is_bus] || [$port is_bundle]} {
            if {$memory} continue
            puts "CHECK ERROR [get_name $model] has a bus port [get_name $port], which this script does not split"
            exit 1
        }
        set direction [get_property $port direction]
        set clock [get_property $port is_clock]
        if {$memory} {
            if {$clock} { lappend pins [get_name $port] sram_clock }
        } elseif {$direction in {output tristate}} {
            lappend pins [get_name $port] output
        } elseif {$sequential && $clock} {
            lappend pins [get_name $port] clock
        } elseif {$sequential && $direction eq "input"} {
            lappend pins [get_name $port] input
        }
    }
    $ports finish
    return $pins
}

proc clock_names {pin} {
    set names [lsort [lmap clock [get_property $pin clock_domains] {get_name $clock}]]
    return [expr {$names eq "" ? "-" : [join $names ,]}]
}

# Largest clock-to-output arc delay of a macro clock pin, before derating
proc access_time {pin} {
    set worst -
    foreach edge [get_timing_edges -from $pin] {
        if {[get_property [get_property $edge to_pin] direction] ne "output"} continue
        foreach property {delay_max_rise delay_max_fall} {
            set delay [get_property $edge $property]
            if {![string is double -strict $delay] || abs($delay) > 1e6} continue
            if {$worst eq "-" || $delay > $worst} { set worst $delay }
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
set rows [open $::env(WINDOWS_ROWS) w]
set leaf_list [open $::env(WINDOWS_LEAVES) w]
set leaves 0
set unmodelled 0
set written 0
set models [dict create]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    set model [get_lib_cells -quiet -of_objects $cell]
    if {$model eq ""} {
        incr unmodelled
        puts "RESULT unmodelled [get_full_name $cell] [get_property $cell ref_name]"
        continue
    }
    set name [get_name $model]
    puts $leaf_list "[get_full_name $cell]\t$name"
    if {![dict exists $models $name]} {
        dict set models $name [model_pins $model]
    }
    set instance [get_full_name $cell]
    foreach {port role} [dict get $models $name] {
        set pin [$cell find_pin $port]
        if {$pin eq "NULL" || $pin eq ""} {
            puts "CHECK ERROR $instance has no pin $port"
            exit 1
        }
        set access [expr {$role eq "sram_clock" ? [access_time $pin] : "-"}]
        puts $rows [join [list $instance $port $role $name [clock_names $pin] \
                              [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
                              [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall] \
                              [get_property $pin slew_max] [sta::pin_sim_logic_value $pin] $access] "\t"]
        incr written
    }
}
close $rows
close $leaf_list

puts "RESULT leaves $leaves"
puts "RESULT unmodelled_count $unmodelled"
puts "RESULT rows $written"
puts "CHECK SCRIPT DONE"
