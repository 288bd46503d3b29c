# ============================================================================
# insertion_delay.tcl  -  clock arrival at every sink, flat
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set clock [get_clocks $::env(CHECK_CLOCK)]
set source [get_ports $::env(CHECK_CLOCK)]
set start [get_property $source arrival_max_rise]
if {$start eq ""} { set start 0.0 }
puts "RESULT start $start"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every flop, latch and SRAM clock pin on the clock. The clock gates' own
# latches are upstream of their sinks and are left out.
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *lgcp* [get_property [get_property $pin instance] ref_name]]} {
        lappend sinks $pin
    }
}
puts "RESULT sinks [llength $sinks]"
report_annotation

# ----------------------------------------------------------------------------
# Latest arrival, by level
# ----------------------------------------------------------------------------
set worst(top) {-1 none}
set worst(partition) {-1 none}
set unknown 0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} { incr unknown; continue }
    set delay [expr {$arrival - $start}]
    set name [get_full_name $pin]
    set level [expr {[string first / [get_full_name [get_property $pin instance]]] >= 0 ? "partition" : "top"}]
    if {$delay > [lindex $worst($level) 0]} { set worst($level) [list $delay $name] }
}
puts "RESULT untimed $unknown"
foreach level {top partition} { puts "RESULT worst $level [lindex $worst($level) 1] [lindex $worst($level) 0]" }

# Arrival at each partition's clock pin, the boundary of the budget
foreach pin [get_pins -hierarchical */$::env(CHECK_CLOCK)] {
    if {[get_property $pin is_hierarchical]} {
        puts "RESULT boundary [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $start}]"
    }
}
puts "CHECK SCRIPT DONE"
