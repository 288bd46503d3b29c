# ============================================================================
# stage_checks.tcl  -  constraints, macros, supplies, scan and timing gate
# ============================================================================

set ::stage_report   $::env(STAGE_REPORT)
set ::stage_checks   $::env(STAGE_CHECKS)
set ::stage_failures {}
set ::stage_lines    {}
set ::stage_wns_limit [expr {[info exists ::env(STAGE_WNS_LIMIT)] ? $::env(STAGE_WNS_LIMIT) : -0.43}]

proc stage_note {line} {
    lappend ::stage_lines $line
    puts $line
}

proc stage_fail {check text} {
    lappend ::stage_failures "$check: $text"
    stage_note "check $check FAIL $text"
}

proc stage_pass {check text} {
    stage_note "check $check pass $text"
}

proc stage_wants {check} {
    return [expr {$check in $::stage_checks}]
}

# A routed stage is timed on extracted parasitics, read back through a SPEF
# because the extraction alone does not annotate the timer. Others use
# placement estimates.
proc stage_parasitics {} {
    if {[info exists ::stage_parasitics_done]} {
        return
    }
    set ::stage_parasitics_done 1
    if {[stage_wants routing]} {
        set spef [file rootname $::stage_report].spef
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

proc stage_read_lines {path} {
    if {![file exists $path]} {
        return {}
    }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

# The marker lets the log scan tell a clean read from a read that never ran.
puts "stage_checks: reading constraints $::env(STAGE_SDC)"
read_sdc $::env(STAGE_SDC)
puts "stage_checks: constraints read"
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {[stage_wants constraints]} {
    set path [file rootname $::stage_report]_unconstrained.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks > $path
    set findings 0
    foreach line [stage_read_lines $path] {
        if {[regexp {There (?:are|is) (\d+)} $line -> count]} {
            incr findings $count
        }
    }
    if {![file exists $path]} {
        stage_fail constraints "check_setup wrote no report"
    } elseif {$findings > 0} {
        stage_fail constraints "$findings unconstrained endpoints, unclocked pins or loops (see [file tail $path])"
    } else {
        stage_pass constraints "no unconstrained endpoint, unclocked register or loop"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
if {[stage_wants macros]} {
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stage_fail macros "$name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stage_fail macros "$name lies outside the core"
            incr faults
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
            stage_fail macros "$name is off the manufacturing grid"
            incr faults
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} {
                continue
            }
            set peer [$other getBBox]
            if {[$box xMin] < [$peer xMax] && [$peer xMin] < [$box xMax] \
                    && [$box yMin] < [$peer yMax] && [$peer yMin] < [$box yMax]} {
                stage_fail macros "$name overlaps [$other getName]"
                incr faults
            }
        }
    }
    if {[llength $macros] == 0} {
        stage_fail macros "no macro in the design"
    } elseif {$faults == 0} {
        stage_pass macros "[llength $macros] macros fixed, inside the core, on grid, apart"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
if {[stage_wants supply]} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        stage_fail supply "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
    }
    set supplies 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supplies
        set error_file [file rootname $::stage_report]_[$net getName]_grid.rpt
        file delete $error_file
        # Before legalization the cells sit off the rails, so only the grid
        # itself is checked.
        set mode [expr {[stage_wants placement] ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net [$net getName] -error_file $error_file {*}$mode} message]} {
            stage_fail supply "[$net getName]: $message"
        } elseif {[file exists $error_file]} {
            stage_fail supply "[$net getName] has unconnected grid shapes (see [file tail $error_file])"
        } else {
            stage_pass supply "[$net getName] grid connected"
        }
    }
    if {$supplies < 2} {
        stage_fail supply "found $supplies supply nets, expected power and ground"
    } elseif {[llength $open] == 0} {
        stage_pass supply "every supply pin on a net"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
if {[stage_wants scan]} {
    set flops 0
    set loose {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_sdf* $master]} {
            continue
        }
        incr flops
        foreach pin {SCD SCE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                lappend loose "[$inst getName]/$pin"
            }
        }
    }
    set enable [$block findNet $::env(SCAN_ENABLE_PORT)]
    if {$flops == 0} {
        stage_fail scan "no scan flop"
    } elseif {[llength $loose] > 0} {
        stage_fail scan "not stitched: [llength $loose] scan pins open, such as [lrange $loose 0 4]"
    } elseif {$enable eq "NULL"} {
        stage_fail scan "no net $::env(SCAN_ENABLE_PORT)"
    } else {
        stage_pass scan "$flops scan flops, every SCD and SCE connected"
    }
}

# ----------------------------------------------------------------------------
# Area and utilization
# ----------------------------------------------------------------------------
if {[stage_wants area]} {
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] eq "BLOCK"} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    stage_note [format "area cells %d cell_um2 %.0f macro_um2 %.0f core_um2 %.0f" \
        $cells $cell_area $macro_area $core_area]
    stage_note [format "util %.1f%% (cells and macros over the core)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# ----------------------------------------------------------------------------
# Placement legality
# ----------------------------------------------------------------------------
if {[stage_wants placement]} {
    set path [file rootname $::stage_report]_placement.rpt
    if {[catch {check_placement -verbose -report_file_name $path} message]} {
        stage_fail placement "check_placement: $message"
    } else {
        stage_pass placement "check_placement clean"
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Latency runs from the clock port to every register and SRAM clock pin, late
# derate included, and is held to the level's share of the insertion budget.
if {[stage_wants clock]} {
    set latency_limit [expr {[info exists ::env(STAGE_LATENCY_LIMIT)] ? $::env(STAGE_LATENCY_LIMIT) : 2.4}]
    set tree_nets 0
    set crowded {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        incr tree_nets
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 8} {
            lappend crowded "[$net getName] ($loads)"
        }
    }
    if {$tree_nets == 0} {
        stage_fail clock "no clock tree nets"
    } elseif {[llength $crowded] > 0} {
        stage_fail clock "[llength $crowded] clock nets drive over 8 pins, such as [lrange $crowded 0 4]"
    } else {
        stage_pass clock "$tree_nets clock nets, none drives over 8 pins"
    }

    stage_parasitics
    set path [file rootname $::stage_report]_latency.rpt
    report_clock_latency -digits 3 > $path
    set found 0
    foreach line [stage_read_lines $path] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
            set found 1
            stage_note [format "latency %.3f to %.3f ns" $early $late]
            if {$late > $latency_limit} {
                stage_fail clock [format "insertion delay %.3f ns is over %.2f ns" $late $latency_limit]
            } else {
                stage_pass clock [format "insertion delay %.3f ns within %.2f ns" $late $latency_limit]
            }
            break
        }
    }
    foreach line [stage_read_lines $path] {
        if {[regexp {^\s*(-?[\d.]+)\s+skew\s*$} $line -> skew]} {
            stage_note [format "skew %.3f ns" $skew]
            break
        }
    }
    if {!$found} {
        stage_fail clock "report_clock_latency gave no latency (see [file tail $path])"
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
if {[stage_wants timing] || [stage_wants wns]} {
    stage_parasitics
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    stage_note [format "wns %.3f ns" $wns]
    stage_note [format "tns %.3f ns" $tns]
    set path [file rootname $::stage_report]_paths.rpt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 3 > $path
    report_checks -path_delay max -group_path_count 200 -format end -digits 3 >> $path
    if {[stage_wants wns]} {
        if {$wns < $::stage_wns_limit} {
            stage_fail wns [format "WNS %.3f ns is worse than %.2f ns" $wns $::stage_wns_limit]
        } else {
            stage_pass wns [format "WNS %.3f ns within %.2f ns" $wns $::stage_wns_limit]
        }
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The router's own marker file is read back, and antennas are checked afresh
# on the wires.
if {[stage_wants routing]} {
    set markers -1
    if {[info exists ::env(STAGE_DRC_REPORT)] && [file exists $::env(STAGE_DRC_REPORT)]} {
        set markers 0
        foreach line [stage_read_lines $::env(STAGE_DRC_REPORT)] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
    }
    if {$markers < 0} {
        stage_fail routing "no router marker report (STAGE_DRC_REPORT)"
    } elseif {$markers > 0} {
        stage_fail routing "$markers router markers"
    } else {
        stage_pass routing "no router marker"
    }
    set antennas [check_antennas -report_file [file rootname $::stage_report]_antennas.rpt]
    if {![string is integer -strict $antennas]} {
        stage_fail routing "check_antennas gave no count ('$antennas')"
    } elseif {$antennas > 0} {
        stage_fail routing "$antennas antenna violations"
    } else {
        stage_pass routing "no antenna violation"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $::stage_report w]
puts $handle "stage $::env(STAGE)"
puts $handle [join $::stage_lines \n]
close $handle
if {[llength $::stage_failures] > 0} {
    puts "stage_checks: [llength $::stage_failures] checks failed"
    exit 1
}
puts "stage_checks: all checks passed"
