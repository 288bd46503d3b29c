# ============================================================================
# eco.tcl  -  routed repair of the top on sign-off's parasitics
# ============================================================================

# The slow corner for setup, slew and load, the fast one for output hold
define_corners slow fast
foreach lib $::env(ECO_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LAYERS_TCL)

# ----------------------------------------------------------------------------
# Sign-off's parasitics
# ----------------------------------------------------------------------------
# The platform gives Via1 to Via4 and the top vias a tenth of the kit's LEF
# resistance, and sign-off extracts with the LEF's values, so the vias are
# set back to the LEF here. The margins below cover sign-off's 1.12 times
# capacitance at the slow corner.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
}

proc ::eco_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    return [regexp -all {\(VIOLATED\)} $text]
}

# The timer takes extracted parasitics through SPEF files, one a corner,
# whose capacitance unit is scaled to sign-off's figure at that corner.
proc ::eco_extract {name} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    set spef $::env(ECO_OUT)_$name.spef
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    foreach corner {slow fast} scale [list $::env(ECO_CAP_SCALE) $::env(ECO_FAST_CAP_SCALE)] {
        set scaled $text
        if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
            error "eco.tcl: $spef has no '*C_UNIT 1 PF' line"
        }
        set corner_spef $::env(ECO_OUT)_${name}_$corner.spef
        set handle [open $corner_spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $corner_spef
    }
}

# The flow's constraints leave scan_en and test_mode free. The repair
# judges the functional mode, as the sign-off's func mode holds them low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

eco_extract before
puts "eco: [eco_violations] slew and capacitance violations before repair"
report_worst_slack -max -digits 3

# ----------------------------------------------------------------------------
# Nets over a limit
# ----------------------------------------------------------------------------
# Each net whose driver or loads break the slew or capacitance limit gets a
# buffer at its driver, which then drives the long wire.
set block [ord::get_db_block]
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set nets {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    if {$net ne "" && [get_full_name $net] ni $nets} {
        lappend nets [get_full_name $net]
    }
}
puts "eco: [llength $nets] nets over a limit"

# Cells as routed, to find what the repair changes
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Fill and decap as routed. The legalizer needs them out of the rows, and
# afterwards each goes back unless a new or resized cell now covers it.
set spacers {}
set boxes [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isFiller]} {
        lappend spacers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] \
            [$inst getOrient] [$inst getPlacementStatus]]
    } else {
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
remove_fillers
global_route -start_incremental
set index 0
foreach name $nets {
    set db_net [$block findNet $name]
    set driver ""
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "eco.tcl: net $name has no driving cell"
    }
    lassign [$driver getAvgXY] found x y
    set dbu [$block getDefUnits]
    set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [get_nets $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_slew_$index -net_name eco_slew_$index]
    puts "eco: $name buffered at [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]"
    incr index
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Sizing and buffers on the late paths, with 0.05 ns in hand for the
# difference between this extraction and sign-off's. The clock tree is left
# as it is.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_gate_cloning \
    -skip_pin_swap -repair_tns 100

# ----------------------------------------------------------------------------
# Output hold against the neighbours
# ----------------------------------------------------------------------------
# The flow repairs the ports' hold on estimated wires, and a port register
# placed beside its pin can come out short of the neighbours' early clock on
# the routed wires at the fast corner. Delay cells go in ahead of the port's
# output buffer until the port keeps ECO_HOLD_MARGIN there.
proc ::eco_output_hold {port} {
    set worst ""
    foreach end [find_timing_paths -path_delay min -to $port -corner fast -group_path_count 10] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set delay_count 0
foreach port [get_ports -filter "direction == output"] {
    set port_name [get_full_name $port]
    set slack [eco_output_hold $port]
    if {$slack eq "" || $slack >= $::env(ECO_HOLD_MARGIN)} {
        continue
    }
    set before $slack
    for {set step 0} {$step < 4 && $slack < $::env(ECO_HOLD_MARGIN)} {incr step} {
        set output_buffer ""
        foreach iterm [[$block findNet $port_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set output_buffer [$iterm getInst]
            }
        }
        set inputs {}
        if {$output_buffer ne ""} {
            foreach iterm [$output_buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        if {[llength $inputs] != 1} {
            error "eco.tcl: output $port_name is not driven by a buffer"
        }
        set input [lindex $inputs 0]
        lassign [$input getAvgXY] found x y
        set dbu [$block getDefUnits]

        # Port buffers are kept from repair, so the hold is lifted around the edit.
        set buffer_cell [get_cells [$output_buffer getName]]
        unset_dont_touch $buffer_cell
        insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -net [get_nets [[$input getNet] getName]] \
            -load_pins [get_pins [$output_buffer getName]/[[$input getMTerm] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold_$delay_count -net_name eco_hold_$delay_count
        set_dont_touch $buffer_cell
        incr delay_count
        set slack [eco_output_hold $port]
    }
    puts [format "eco: %s output hold %.3f ns, %.3f ns after delay cells at the fast corner" \
        $port_name $before $slack]
}
puts "eco: $delay_count delay cells for output hold"

# ----------------------------------------------------------------------------
# Hold from the inputs
# ----------------------------------------------------------------------------
# Inputs are timed from the mean clock arrival, and a port register clocked
# well after it, such as the packet output register, can come out short on
# the routed wires at the fast corner. The input's other loads have little
# setup slack to give, and its own paths from the input have little more,
# against the neighbours' late clock. So each such register takes small
# buffers alone, ahead of its data pin, until it keeps
# ECO_REGISTER_HOLD_MARGIN there, and each buffer must leave
# ECO_REGISTER_SETUP_MARGIN at the slow corner.
proc ::eco_pin_slack {pin delay corner} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -to $pin -corner $corner -group_path_count 10] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set short {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_REGISTER_HOLD_MARGIN)] {
    set start [get_full_name [get_property $path startpoint]]
    set port [get_ports -quiet $start]
    if {$port eq "" || [get_property $port direction] ne "input"} {
        continue
    }
    set end [get_property $path endpoint]
    if {[get_ports -quiet [get_full_name $end]] ne ""} {
        continue
    }
    lappend short $end
}

set register_count 0
foreach end $short {
    set end_name [get_full_name $end]
    set slack [eco_pin_slack $end min fast]
    set before $slack
    for {set step 0} {$step < 4 && $slack < $::env(ECO_REGISTER_HOLD_MARGIN)} {incr step} {
        set iterm [sta::sta_to_db_pin $end]
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDefUnits]
        insert_buffer -buffer_cell $::env(ECO_REGISTER_DELAY_CELL) -net [get_nets -of_objects $end] -load_pins $end \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_register_hold_$register_count -net_name eco_register_hold_$register_count
        incr register_count
        set slack [eco_pin_slack $end min fast]
        set setup [eco_pin_slack $end max slow]
        if {$setup ne "" && $setup < $::env(ECO_REGISTER_SETUP_MARGIN)} {
            error "eco.tcl: $end_name setup $setup ns after a delay cell for hold"
        }
    }
    puts [format "eco: %s hold from an input %.3f ns, %.3f ns after delay cells at the fast corner" \
        $end_name $before $slack]
}
puts "eco: $register_count delay cells for hold from the inputs"

# ----------------------------------------------------------------------------
# Legalize the changes and route them
# ----------------------------------------------------------------------------
# Only new and resized cells move in legalization, and the nets on their
# pins are routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added or resized"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The legalizer also shifts a few locked neighbours by a site, so every
# cell that is new or not where it was takes its sites, and its nets are
# routed again with the changed cells' nets.
set taken [dict create]
set shifted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set now [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set name [$inst getName]
    if {[dict exists $boxes $name] && [dict get $boxes $name] eq $now} {
        continue
    }
    if {[dict exists $boxes $name] && $inst ni $changed} {
        lappend changed $inst
        incr shifted
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
puts "eco: $shifted unchanged cells shifted by the legalizer"

set restored 0
set dropped 0
set db [ord::get_db]
foreach spacer $spacers {
    lassign $spacer name master_name x y orient status
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span left_edge right_edge
            if {$x < $right_edge && $right > $left_edge} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
puts "eco: $restored fill and decap cells kept, $dropped taken by new, resized or shifted cells"

set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_OUT)_drc.rpt

# ----------------------------------------------------------------------------
# Fill, supplies and results
# ----------------------------------------------------------------------------
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

set decap_count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        incr decap_count
    }
}
puts "eco: $decap_count decap cells in the routed database"

eco_extract after
set remaining [eco_violations]
puts "eco: $remaining slew and capacitance violations after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog $::env(ECO_OUT).v
