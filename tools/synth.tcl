# ============================================================================
# synth.tcl  -  gatesyn synthesis of one level
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
array set opt {
    top "" out "" files "" incdirs "" defines "" sdc "" sdc_dirs ""
    libs "" macro_libs "" lefs "" blackboxes "" dont_use "" keep_cells ""
    threads 1 effort medium goal balanced
}
foreach word $argv {
    set split [string first = $word]
    if {$split < 1} {
        error "synth.tcl: argument '$word' is not key=value"
    }
    set key [string range $word 0 [expr {$split - 1}]]
    if {![info exists opt($key)]} {
        error "synth.tcl: unknown argument '$key'"
    }
    set opt($key) [string range $word [expr {$split + 1}] end]
}
foreach key {top out files libs} {
    if {$opt($key) eq ""} {
        error "synth.tcl: $key= is required"
    }
}
foreach path [concat $opt(files) $opt(libs) $opt(macro_libs) $opt(lefs) $opt(sdc)] {
    if {![file readable $path]} {
        error "synth.tcl: cannot read $path"
    }
}
file mkdir $opt(out) $opt(out)/reports
set top $opt(top)

# ----------------------------------------------------------------------------
# Libraries and technology
# ----------------------------------------------------------------------------
set_thread_count $opt(threads)

foreach lib $opt(libs) {
    read_liberty $lib
}
# Macro views come after the cells, because the first Liberty sets the units.
foreach lib $opt(macro_libs) {
    read_liberty $lib
}

foreach lef $opt(lefs) {
    read_lef $lef
}

if {$opt(dont_use) ne ""} {
    set_dont_use $opt(dont_use)
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Register and design rules
# ----------------------------------------------------------------------------
# Registers keep their names and are never joined or dropped as constant, so
# that the sign-off register check and scan both see every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set rtl_args [list -top $top]
foreach dir $opt(incdirs) {
    lappend rtl_args -include $dir
}
foreach define $opt(defines) {
    lappend rtl_args -define $define
}
foreach box $opt(blackboxes) {
    lappend rtl_args -blackbox $box
}
read_rtl {*}$rtl_args {*}$opt(files)
link_design $top

# Instantiated kit cells, clock gates above all, stay exactly as written
# (an always-enabled gate would otherwise be swept).
foreach master $opt(keep_cells) {
    set cells [get_cells -hierarchical -quiet -filter "ref_name == $master"]
    if {[llength $cells] > 0} {
        set_dont_touch $cells
    }
    puts "synth.tcl: $master instances kept: [llength $cells]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {$opt(sdc) ne ""} {
    set sdc_args {}
    foreach dir $opt(sdc_dirs) {
        lappend sdc_args -read_dir $dir
    }
    read_sdc {*}$sdc_args $opt(sdc)
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file delete -force $opt(out)/stages
synthesize -effort $opt(effort) -goal $opt(goal) -stages $opt(out)/stages

# ----------------------------------------------------------------------------
# Results and reports
# ----------------------------------------------------------------------------
write_netlist $opt(out)/$top.v
write_register_record $opt(out)/reports/registers.tsv

report_results                 > $opt(out)/reports/results.rpt
report_cell_usage              > $opt(out)/reports/cell_usage.rpt
report_design_area             > $opt(out)/reports/area.rpt
report_memories                > $opt(out)/reports/memories.rpt
report_estimate -path_count 20 > $opt(out)/reports/estimate.rpt
report_checks -path_count 20 -fields {fanout} > $opt(out)/reports/checks.rpt
report_checks -unconstrained -format end      > $opt(out)/reports/unconstrained.rpt
report_self_check              > $opt(out)/reports/self_check.rpt
report_results
