# ============================================================================
# fill_nets.tcl  -  nets that the density fill keeps further away from
# ============================================================================
# Names, one a line, the nets whose wires the fill stage keeps a wider
# distance from, on their own layer and on the layers above and below:
#   - every net of the clock network: the nets of the tree (the router's
#     clock nets) and every net in the fan-in of a register's or a clock
#     gate's clock pin, back to the clock ports;
#   - every net on a path of the slow corner whose setup or recovery slack,
#     with sign-off-like parasitics, is below FN_SLACK.
#
# Environment:
#   FN_LIBS       Liberty files of the slow corner
#   FN_DB, FN_SDC routed database and its constraints
#   FN_RCX_RULES  extraction rules; FN_CAP_SCALE the slow corner's scale
#   FN_SLACK      setup slack (ns) below which a path's nets are listed
#   FN_OUT        the list

foreach lib $::env(FN_LIBS) {
    read_liberty $lib
}
read_db $::env(FN_DB)
read_sdc $::env(FN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
}
foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]] == 1} {
        set_case_analysis 0 [get_ports $port]
    }
}

set spef $::env(FN_OUT).spef
extract_parasitics -ext_model_file $::env(FN_RCX_RULES)
write_spef $spef
set handle [open $spef]
set text [read $handle]
close $handle
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(FN_CAP_SCALE) PF" text] != 1} {
    error "fill_nets.tcl: $spef has no '*C_UNIT 1 PF' line"
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
read_spef $spef

set block [ord::get_db_block]
set nets [dict create]

# The clock network
set tree 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set nets [$net getName] clock
        incr tree
    }
}
# Back from the tree's nets through the buffers, inverters, delay cells,
# clock gates (their clock input) and muxes that drive them, to the ports.
set queue [dict keys $nets]
set fanin 0
while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|mux)} $master]} {
            continue
        }
        foreach input [$inst getITerms] {
            set pin_name [[$input getMTerm] getName]
            if {![$input isInputSignal] || $pin_name in {GATE SCE S S0 S1}} {
                continue
            }
            set driven [$input getNet]
            if {$driven ne "NULL" && ![dict exists $nets [$driven getName]]} {
                dict set nets [$driven getName] clock
                lappend queue [$driven getName]
                incr fanin
            }
        }
    }
}
if {$tree + $fanin == 0} {
    error "fill_nets.tcl: no clock net found"
}

# Nets on paths with little setup or recovery slack at the slow corner
set limit $::env(FN_SLACK)
set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 \
               -endpoint_path_count 1]
set critical 0
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && ![dict exists $nets [get_full_name $net]]} {
            dict set nets [get_full_name $net] critical
            incr critical
        }
    }
}

set handle [open $::env(FN_OUT) w]
foreach name [lsort [dict keys $nets]] {
    puts $handle "$name [dict get $nets $name]"
}
close $handle
puts [format "fill_nets: %d tree nets, %d more in the clock fan-in, %d on %d paths under %s ns" \
          $tree $fanin $critical [llength $paths] $limit]
