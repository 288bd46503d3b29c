# ============================================================================
# clock_report.tcl  -  insertion delay, skew and interface balance
# ============================================================================

set insertion_cap   $::env(CLOCK_INSERTION_CAP)
set interface_limit $::env(CLOCK_INTERFACE_LIMIT)
set corner          $::env(CLOCK_CORNER)
set failures 0
set lines {}

proc ::report_line {text} {
    lappend ::lines $text
    puts $text
}

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Partition latency from its timing view
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] view_latency.tcl]
set part_latency [view_clock_latency $::env(CLOCK_PART_LIB)]

# Late arrival of core_clk at a pin
proc ::late_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "clock_report.tcl: no core_clk arrival at [get_full_name $pin]"
    }
    return $late
}

proc ::clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
            return $pin
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Groups of sinks
# ----------------------------------------------------------------------------
set partitions [lsort [lmap cell [get_cells u_part*] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    error "clock_report.tcl: expected four partitions, found [llength $partitions]"
}

# Interface registers launch into a partition's input or take its output.
set interface {}
foreach name $partitions {
    set inputs  {}
    set outputs {}
    foreach pin [get_pins $name/*] {
        if {[get_property $pin is_clock] || [get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        if {[regexp {/(scan_|core_clk)} [get_full_name $pin]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[get_property $cell is_sequential]} {
            dict set interface [get_full_name $cell] $name
        }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[get_property [$pin instance] is_sequential] && ![get_property [$pin instance] is_macro]} {
            dict set interface [get_full_name [$pin instance]] $name
        }
    }
}

set port_registers {}
foreach cell [get_fanin -to [get_ports {pkt_in_ready pkt_out_* synth_*}] -startpoints_only -only_cells] {
    if {[get_property $cell is_sequential]} {
        dict set port_registers [get_full_name $cell] 1
    }
}
foreach pin [get_fanout -from [get_ports {pkt_in_data* pkt_in_valid pkt_in_last pkt_out_ready}] -endpoints_only] {
    if {[get_property [$pin instance] is_sequential]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set trunk_centre [late_arrival [get_pins clk_trunk_centre/X]]
set pin_arrival {}
foreach name $partitions {
    dict set pin_arrival $name [late_arrival [get_pins $name/core_clk]]
}

set groups {registers {} interface {} ports {} srams {}}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    if {[get_property $cell is_macro]} {
        continue
    }
    if {[get_property $cell is_clock_gate]} {
        continue
    }
    set arrival [late_arrival $pin]
    lappend ::latest [list $arrival $name]
    if {[dict exists $port_registers $name]} {
        dict lappend groups ports $arrival
    } else {
        dict lappend groups registers $arrival
    }
    if {[dict exists $interface $name]} {
        dict lappend groups interface [list $name $arrival [dict get $interface $name]]
    }
}

foreach pin [get_pins -quiet {*.u_sram/*CLK}] {
    if {[get_nets -quiet -of_objects $pin] ne ""} {
        dict lappend groups srams [late_arrival $pin]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_line [format "clock corner %s, partition view latency %.3f ns" $corner $part_latency]
report_line [format "clock trunk   pin to spine centre %.3f ns" $trunk_centre]
set deepest 0.0
dict for {name arrival} $pin_arrival {
    set inside [expr {$arrival + $part_latency}]
    set deepest [expr {max($deepest, $inside)}]
    report_line [format "clock part    %-8s pin %.3f ns, registers %.3f ns" $name $arrival $inside]
}
foreach group {registers ports srams} {
    set values [dict get $groups $group]
    if {[llength $values] == 0} {
        error "clock_report.tcl: no $group on core_clk"
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set deepest [expr {max($deepest, $high)}]
    report_line [format "clock %-9s %5d pins, %.3f to %.3f ns, skew %.3f ns" $group [llength $values] $low $high [expr {$high - $low}]]
}

foreach entry [lrange [lsort -real -decreasing -index 0 $::latest] 0 4] {
    report_line [format "clock latest    %.3f ns %s" {*}$entry]
}

set worst_offset 0.0
set worst_name ""
foreach entry [dict get $groups interface] {
    lassign $entry name arrival partition
    set offset [expr {abs($arrival - [dict get $pin_arrival $partition] - $part_latency + $::env(CLOCK_PART_OFFSET))}]
    if {$offset > $worst_offset} {
        set worst_offset $offset
        set worst_name $name
    }
}
report_line [format "clock interface %d registers, worst %.3f ns from the partition's registers (%s)" \
    [llength [dict get $groups interface]] $worst_offset $worst_name]

if {$deepest > $insertion_cap} {
    report_line [format "check insertion FAIL %.3f ns over the cap of %.2f ns" $deepest $insertion_cap]
    incr failures
} else {
    report_line [format "check insertion pass %.3f ns within %.2f ns" $deepest $insertion_cap]
}
if {$worst_offset > $interface_limit} {
    report_line [format "check interface FAIL %.3f ns apart, limit %.2f ns" $worst_offset $interface_limit]
    incr failures
} else {
    report_line [format "check interface pass %.3f ns apart, limit %.2f ns" $worst_offset $interface_limit]
}

set handle [open $::env(CLOCK_REPORT) w]
puts $handle [join $lines \n]
close $handle
if {$failures > 0} {
    exit 1
}
