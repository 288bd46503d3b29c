# ============================================================================
# flat_design.tcl  -  both levels linked flat, one corner
# ============================================================================

foreach variable {CHECK_LEFS CHECK_LIBS CHECK_NETLISTS CHECK_TOP CHECK_SPEFS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "CHECK ERROR $variable is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
foreach netlist $::env(CHECK_NETLISTS) { read_verilog $netlist }

# The partitions stay modules of their own, so that each copy takes its
# level's parasitics by path.
link_design -hier $::env(CHECK_TOP)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The layout is routed, so the constraints read as after the clock tree.
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# CHECK_SPEFS holds pairs of instance and file, '-' for the top itself.
foreach {instance spef} $::env(CHECK_SPEFS) {
    if {$instance eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

# A driver counts as unannotated only if its net has a load. An SRAM's
# unused read port drives nets that nothing reads and no extraction writes.
# A name that the timer cannot find counts as loaded, so that it fails.
proc driver_is_loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 1
    }
    set pins [$pin connected_pin_iterator]
    set loaded 0
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            set loaded 1
            break
        }
    }
    $pins finish
    return $loaded
}

# Annotation counts of the top and of each partition copy, as a dictionary of
# level to {unannotated partial unloaded}. Nets that cross a partition's ports
# are split between two files and count in part until both are read.
proc parasitic_annotation {} {
    set counts [dict create top {0 0 0}]
    foreach {instance spef} $::env(CHECK_SPEFS) {
        if {$instance ne "-"} {
            dict set counts $instance {0 0 0}
        }
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] "\n"]
    set kind ""
    set sections 0
    foreach line $lines {
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set kind partial
            incr sections
            continue
        }
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set kind unannotated
            incr sections
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $kind eq ""} {
            continue
        }
        set level [lindex [split $name /] 0]
        if {![dict exists $counts $level] || $level eq $name} {
            set level top
        }
        set index [expr {$kind eq "partial" ? 1 : [driver_is_loaded $name] ? 0 : 2}]
        set row [dict get $counts $level]
        lset row $index [expr {[lindex $row $index] + 1}]
        dict set counts $level $row
    }
    if {$sections != 2} {
        puts "CHECK ERROR report_parasitic_annotation gave $sections of its 2 counts"
        exit 1
    }
    return $counts
}

proc report_annotation {} {
    dict for {level row} [parasitic_annotation] {
        puts "RESULT annotation $level [join $row]"
    }
}

# Loaded drivers without parasitics, and drivers annotated in part, over both levels
proc unannotated_drivers {} {
    set unannotated 0
    set partial 0
    dict for {level row} [parasitic_annotation] {
        incr unannotated [lindex $row 0]
        incr partial [lindex $row 1]
    }
    return [list $unannotated $partial]
}
