# ============================================================================
# reference_pins.tcl  -  port budget reference registers of a routed block
# ============================================================================

# ----------------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------------
set corners $::env(PINS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(PINS_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(PINS_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(PINS_SPEF_$corner)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's own constraints are read as sign-off reads them, behind a built
# tree, so that the budget procedures they source pick their reference
# registers from the routed arrivals. With every corner loaded at once they
# take the register nearest the mean at all of them.
set ::clock_tree_built 1
read_sdc $::env(PINS_SDC)

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
set out [open $::env(PINS_OUT) w]
set real_clocks {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        lappend real_clocks [get_name $clock]
    }
}
puts $out "propagated\t$real_clocks"

foreach name $real_clocks {
    set words [at_mean_arrival $name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "reference_pins.tcl: $name has no reference register: $words"
    }
    set pin   [lindex $words 3]
    set label [get_full_name $pin]
    set rise  [sta::time_sta_ui [lindex [[lindex [get_clocks $name] 0] waveform] 0]]
    puts $out "reference\t$name\t$label"

    # Offset of the chosen register from the mean, at each corner
    foreach corner $corners {
        set mean [mean_clock_arrival $name $corner]
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "reference_pins.tcl: no rising arrival of $name at $label, corner $corner"
        }
        set offset [expr {($early + $late) / 2.0 - $rise - $mean}]
        puts $out [format "offset\t%s\t%s\t%.4f\t%.4f" $name $corner $mean $offset]
    }
}
close $out
puts "reference pins: [file tail $::env(PINS_OUT)]"
