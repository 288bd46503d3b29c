# ============================================================================
# metal_eco.tcl  -  metal-only change of a routed level
# ============================================================================

set out     $::env(METAL_ECO_OUT)
set started [clock seconds]
if {$::env(METAL_ECO_PHYSICAL_CELLS) ni {keep drop}} {
    error "metal_eco.tcl: METAL_ECO_PHYSICAL_CELLS is '$::env(METAL_ECO_PHYSICAL_CELLS)', not keep or drop"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(METAL_ECO_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(METAL_ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(METAL_ECO_DB)
read_sdc $::env(METAL_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(METAL_ECO_LAYERS_TCL)

# The platform gives the vias a tenth of the LEF's resistance. The top's
# routed repair sets them back to the LEF's values before it extracts, and the
# partition's flow does not, so each level's extraction is repeated as it was.
switch -- $::env(METAL_ECO_VIA_RESISTANCE) {
    lef {
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
                set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
            }
        }
    }
    platform {}
    default {
        error "metal_eco.tcl: METAL_ECO_VIA_RESISTANCE is '$::env(METAL_ECO_VIA_RESISTANCE)', not lef or platform"
    }
}

# Functional mode, as sign-off's func mode holds them
foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]] == 1} {
        set_case_analysis 0 [get_ports $port]
    }
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# One extraction with the kit's rules, and a copy a corner whose capacitance
# unit carries that corner's scale. The slow and fast copies are read back,
# and the worst setup and hold slack are returned.
proc extract_corners {prefix} {
    extract_parasitics -ext_model_file $::env(METAL_ECO_RCX_RULES)
    write_spef $prefix.spef
    set handle [open $prefix.spef]
    set text [read $handle]
    close $handle
    set written [list $prefix.spef]
    foreach {corner scale} $::env(METAL_ECO_SPEF_CORNERS) {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "metal_eco.tcl: $prefix.spef has no '*C_UNIT 1 PF' line"
        }
        set handle [open ${prefix}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        lappend written ${prefix}_$corner.spef
        if {$corner in {slow fast}} {
            read_spef -corner $corner ${prefix}_$corner.spef
        }
    }
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set limits [regexp -all {\(VIOLATED\)} $text]
    return [list [worst_slack -max -corner slow] [worst_slack -min -corner fast] $limits $written]
}

proc cell_record {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $cells
}

proc write_cells {cells path} {
    set handle [open $path w]
    puts $handle "# cell master x y orientation (database units), written by flow/common/metal_eco.tcl"
    foreach name [lsort [dict keys $cells]] {
        puts $handle "$name [join [dict get $cells $name]]"
    }
    close $handle
}

proc pin_record {block} {
    set pins [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set pins [list [$inst getName] [[$iterm getMTerm] getName]] \
                [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        dict set pins [list port [$bterm getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}

# Spare cells and their tie nets are dont_touch, which forbids any change
# of their pins. The mark is lifted for the edits and the routing, and it is
# set again before the results are written.
proc lift_dont_touch {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

proc list_error {line text} {
    error "metal_eco.tcl: $::env(METAL_ECO_CHANGES) line $line: $text"
}

proc find_pin {block line inst_name pin_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        list_error $line "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        list_error $line "[[$inst getMaster] getName] $inst_name has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        list_error $line "$inst_name/$pin_name is a supply pin"
    }
    return $iterm
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
# One change a line: "net NET", "connect INSTANCE PIN NET" or
# "disconnect INSTANCE PIN". A '#' at the start of a word begins a comment.
set handle [open $::env(METAL_ECO_CHANGES)]
set lines [split [read $handle] \n]
close $handle

set changes {}
set number 0
foreach text $lines {
    incr number
    regsub {(^|\s)#.*$} $text {} text
    set words [regexp -all -inline {\S+} $text]
    if {[llength $words] == 0} {
        continue
    }
    if {"[lindex $words 0] [llength $words]" ni {"net 2" "connect 4" "disconnect 3"}} {
        list_error $number "cannot read '[join $words]'"
    }
    lappend changes [list $number {*}$words]
}
if {[llength $changes] == 0} {
    error "metal_eco.tcl: $::env(METAL_ECO_CHANGES) holds no change"
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
set cells_before [cell_record $block]
set pins_before  [pin_record $block]
write_cells $cells_before ${out}_cells_before.txt
puts "metal_eco: [dict size $cells_before] cells recorded"

# The start's parasitics serve only the timing comparison.
lassign [extract_corners ${out}_start] setup_before hold_before limits_before spefs
file delete {*}$spefs

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
global_route -start_incremental

set held {}
foreach change $changes {
    set words [lassign $change line kind]
    switch -- $kind {
        net {
            lassign $words net_name
            if {[$block findNet $net_name] ne "NULL"} {
                list_error $line "net $net_name exists"
            }
            odb::dbNet_create $block $net_name
        }
        connect {
            lassign $words inst_name pin_name net_name
            set iterm [find_pin $block $line $inst_name $pin_name]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                list_error $line "no net $net_name (a net line creates one)"
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                list_error $line "$net_name is a supply net, and ties go through tie cells"
            }
            if {[$iterm getNet] ne "NULL"} {
                list_error $line "$inst_name/$pin_name is on [[$iterm getNet] getName], disconnect it first"
            }
            lift_dont_touch [$iterm getInst]
            lift_dont_touch $net
            $iterm connect $net
        }
        disconnect {
            lassign $words inst_name pin_name
            set iterm [find_pin $block $line $inst_name $pin_name]
            if {[$iterm getNet] eq "NULL"} {
                list_error $line "$inst_name/$pin_name is on no net"
            }
            lift_dont_touch [$iterm getInst]
            lift_dont_touch [$iterm getNet]
            $iterm disconnect
        }
    }
}
puts "metal_eco: [llength $changes] changes applied from $::env(METAL_ECO_CHANGES)"

# Edits that the list cannot express, under the same checks
if {[info exists ::env(METAL_ECO_HOOK)] && $::env(METAL_ECO_HOOK) ne ""} {
    puts "metal_eco: sourcing $::env(METAL_ECO_HOOK)"
    source $::env(METAL_ECO_HOOK)
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
# A net is touched when a pin joins or leaves it. Both nets of a moved pin
# lose their wires, or the old wire would still land on the pin.
set pins_after [pin_record $block]
set touched {}
set faults {}
dict for {pin net_name} $pins_after {
    set old [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : ""}]
    if {$old eq $net_name} {
        continue
    }
    foreach name [list $old $net_name] {
        if {$name ne "" && $name ni $touched} {
            lappend touched $name
        }
    }
    lassign $pin inst_name pin_name
    if {$net_name eq "" && $inst_name ne "port"
        && [[[$block findInst $inst_name] findITerm $pin_name] isInputSignal]} {
        lappend faults "input $inst_name/$pin_name is left open"
    }
}
if {[llength $touched] == 0} {
    error "metal_eco.tcl: the changes moved no pin"
}

foreach name $touched {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        lappend faults "$name is a supply net"
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1} {
        lappend faults "$name has $drivers drivers"
    } elseif {$drivers == 0 && $loads > 0} {
        lappend faults "$name has $loads loads and no driver"
    }
    puts "metal_eco: touched $name, $drivers driver, $loads loads"
}
if {[llength $faults] > 0} {
    error "metal_eco.tcl: [join $faults {, }]"
}

foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ----------------------------------------------------------------------------
# Routing and antennas
# ----------------------------------------------------------------------------
# Antennas are cured with metal jumpers alone, since a diode is a new cell.
set route_args [list -output_drc ${out}_drc.rpt -verbose 1]
if {[info exists ::env(METAL_ECO_ROUTE_ARGS)]} {
    lappend route_args {*}$::env(METAL_ECO_ROUTE_ARGS)
}

global_route -end_incremental
repair_antennas -jumper_only
detailed_route {*}$route_args

set antennas [check_antennas -report_file ${out}_antennas.rpt]
if {$antennas > 0} {
    puts "metal_eco: $antennas antenna violations after routing, so jumpers and a second route"
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file ${out}_antennas.rpt]
}

foreach object $held {
    $object setDoNotTouch 1
}
if {[llength $held] > 0} {
    puts "metal_eco: dont_touch lifted for the edits and set again on [llength $held] cells and nets"
}

set markers 0
set handle [open ${out}_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $handle

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------
set cells_after [cell_record $block]
write_cells $cells_after ${out}_cells_after.txt
set differences {}
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend differences "removed $name [lindex $record 0]"
        continue
    }
    lassign $record master x y orient
    lassign [dict get $cells_after $name] new_master new_x new_y new_orient
    if {$new_master ne $master} {
        lappend differences "resized $name $master -> $new_master"
    }
    if {$new_x != $x || $new_y != $y} {
        lappend differences [format "moved %s %.3f %.3f -> %.3f %.3f" $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
    }
    if {$new_orient ne $orient} {
        lappend differences "turned $name $orient -> $new_orient"
    }
}
dict for {name record} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend differences "added $name [lindex $record 0]"
    }
}
if {[llength $differences] > 0} {
    set handle [open ${out}_cells_changed.txt w]
    puts $handle [join $differences \n]
    close $handle
    foreach line [lrange $differences 0 49] {
        puts "metal_eco: $line"
    }
    error "metal_eco.tcl: [llength $differences] cell changes in a metal-only change,\
        listed in ${out}_cells_changed.txt"
}
puts "metal_eco: cells unchanged, [dict size $cells_after] with the same master, place and orientation"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
lassign [extract_corners $out] setup hold limits

write_db ${out}.odb
write_def ${out}.def

# The partition's netlist leaves out fill, decap and antenna cells, and the
# top's keeps them.
if {$::env(METAL_ECO_PHYSICAL_CELLS) eq "keep"} {
    write_verilog ${out}.v
} else {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|CORE_FEEDTHROUGH|ENDCAP)} \
                     [$master getType]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical ${out}.v
}
set handle [open ${out}.v]
set text [read $handle]
close $handle
set handle [open ${out}.v w]
puts $handle "// written by flow/common/metal_eco.tcl, $::env(METAL_ECO_CHANGES) on $::env(METAL_ECO_DB)"
puts -nonewline $handle $text
close $handle

puts [format "metal_eco: %d nets routed again, %d router markers, %d antenna violations" \
    [llength $touched] $markers $antennas]
puts [format "metal_eco: worst setup slack %.3f ns before, %.3f ns after (slow)" $setup_before $setup]
puts [format "metal_eco: worst hold slack %.3f ns before, %.3f ns after (fast)" $hold_before $hold]
puts "metal_eco: slew and capacitance violations $limits_before before, $limits after"
puts "metal_eco: [expr {[clock seconds] - $started}] s"

if {$antennas > 0} {
    puts "metal_eco: the antenna violations in ${out}_antennas.rpt need diodes, which are new\
        cells, so the change must take other spares or a shorter path"
}
if {$markers > 0 || $antennas > 0} {
    error "metal_eco.tcl: $markers router markers and $antennas antenna violations remain"
}
