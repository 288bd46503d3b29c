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

# Drivers that no file annotated, and drivers annotated in part. Nets that
# cross a partition's ports are split between two files and count in part.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set lines [split [sta::redirect_string_end] "\n"]
    set counts {}
    foreach pattern {{Found (\d+) unannotated drivers} {Found (\d+) partially unannotated drivers}} {
        set found 0
        foreach line $lines { regexp $pattern $line -> found }
        lappend counts $found
    }
    return $counts
}
