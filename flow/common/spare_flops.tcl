# ============================================================================
# spare_flops.tcl  -  spare flops free for the tree, locked after it
# ============================================================================

# In the partition the tree builder clusters the sinks far worse while any
# of them is locked (406 buffers against 288), so the spare flops are let
# free for it and locked again once the tree is legalized. A spare flop that
# the tree step moved stops the flow. The top's tree showed no such loss,
# and its trunk step moves free flops, so there they stay locked.
proc ::spare_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

if {$::env(SPARE_FLOP_STEP) eq "release"} {
    set ::spare_flop_places [dict create]
    foreach inst [spare_flops] {
        dict set ::spare_flop_places [$inst getName] [$inst getLocation]
        $inst setPlacementStatus PLACED
    }
    puts "spare_flops.tcl: [dict size $::spare_flop_places] spare flops free for the tree"
} else {
    set moved {}
    foreach inst [spare_flops] {
        if {[dict get $::spare_flop_places [$inst getName]] ne [$inst getLocation]} {
            lappend moved [$inst getName]
        }
        $inst setPlacementStatus LOCKED
    }
    if {[llength $moved] > 0} {
        error "spare_flops.tcl: the tree step moved [llength $moved] spare flops, such as [lrange $moved 0 4]"
    }
    puts "spare_flops.tcl: [llength [spare_flops]] spare flops locked where they were placed"
}
