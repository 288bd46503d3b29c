# ============================================================================
# view_latency.tcl  -  partition clock latency from its timing view
# ============================================================================

# The view's latency is a table over the clock pin's slew, read here at the
# tree's leaf slew of about 0.1 ns.
proc ::view_clock_latency {path} {
    set handle [open $path]
    set view [read $handle]
    close $handle
    set start [string first {pin("core_clk")} $view]
    set start [expr {$start < 0 ? -1 : [string first max_clock_tree_path $view $start]}]
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([-0-9.,]+)"\)} $view -> template values]} {
        error "view_latency.tcl: no max_clock_tree_path at core_clk in $path"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set at [string first "lu_table_template($template)" $view]
    set at [expr {$at < 0 ? -1 : [string first {index_1("} $view $at]}]
    if {$at < 0} {
        error "view_latency.tcl: no template $template in $path"
    }
    set at [expr {$at + 9}]
    set slews [split [string range $view $at [expr {[string first {"} $view $at] - 1}]] ,]
    for {set i 1} {$i < [llength $slews]} {incr i} {
        set low  [lindex $slews [expr {$i - 1}]]
        set high [lindex $slews $i]
        if {$high >= 0.1} {
            set base [lindex $values [expr {$i - 1}]]
            return [expr {$base + (0.1 - $low) / ($high - $low) * ([lindex $values $i] - $base)}]
        }
    }
    return [lindex $values end]
}
