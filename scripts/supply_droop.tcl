# ============================================================================
# supply_droop.tcl  -  power and pin activity of the square's cells
# ============================================================================

source [file join [file dirname [info script]] .. checks flat_design.tcl]

read_saif -scope $::env(CHECK_SAIF_SCOPE) $::env(CHECK_SAIF)

# ----------------------------------------------------------------------------
# Cells of the square
# ----------------------------------------------------------------------------
set wanted [dict create]
set stream [open $::env(DROOP_CELLS)]
foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
        dict set wanted $name 1
    }
}
close $stream

# ----------------------------------------------------------------------------
# Power and activity
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set found 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    if {![dict exists $wanted $name]} continue
    incr found
    set model [get_lib_cells -quiet -of_objects $cell]
    if {$model eq ""} {
        puts "RESULT unmodelled $name"
        continue
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts "RESULT cell $name [get_name $model] $internal $switching $leakage"
    foreach pin [get_pins -of_objects $cell] {
        lassign [get_property $pin activity] density duty origin
        puts "RESULT pin $name [get_property $pin lib_pin_name] $density $origin"
    }
}
puts "RESULT found $found [dict size $wanted]"
puts "CHECK SCRIPT DONE"
