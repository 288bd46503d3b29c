# ============================================================================
# power_ratios.tcl  -  power by level and kind over one window
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

read_saif -scope $::env(CHECK_SAIF_SCOPE) $::env(CHECK_SAIF)

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Count the pins whose activity came from the simulation.
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user saif vcd}} { incr annotated }
}
puts "RESULT pins $pins $annotated"
puts "RESULT unannotated [unannotated_drivers]"

# ----------------------------------------------------------------------------
# Power by partition copy and by kind
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set unmodelled 0
set memories {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set model [get_lib_cells -quiet -of_objects $cell]
    if {$model eq ""} {
        incr unmodelled
        continue
    }
    set name [get_full_name $cell]
    set slash [string first / $name]
    set level [expr {$slash < 0 ? "top" : [string range $name 0 [expr {$slash - 1}]]}]
    if {[get_property $cell is_memory]} {
        dict incr memories "$level [get_name $model]"
    }
    set kind [expr {[get_property $cell is_memory] ? "sram" : "cells"}]
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    if {[string match spare_* [get_name $cell]]} {
        if {![info exists spares($level)]} {
            set spares($level) 0.0
        }
        set spares($level) [expr {$spares($level) + $total}]
    }
    if {![info exists power($level,$kind)]} {
        set power($level,$kind) 0.0
        set parts($level,$kind) {0.0 0.0 0.0}
    }
    set power($level,$kind) [expr {$power($level,$kind) + $total}]
    lassign $parts($level,$kind) sum_internal sum_switching sum_leakage
    set parts($level,$kind) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                                  [expr {$sum_leakage + $leakage}]]
}
puts "RESULT unmodelled $unmodelled"
dict for {key count} $memories {
    puts "RESULT memory $key $count"
}
foreach key [lsort [array names power]] {
    lassign [split $key ,] level kind
    puts "RESULT power $level $kind $power($key)"
    puts "RESULT split $level $kind [join $parts($key)]"
}
foreach level [lsort [array names spares]] {
    puts "RESULT spares $level $spares($level)"
}
puts "CHECK SCRIPT DONE"
