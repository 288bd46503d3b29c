# ============================================================================
# scan_stitch.tcl  -  scan chains stitched by location
# ============================================================================

set ::scan_column_width 60.0
set ::scan_out_buffer   sg13g2_buf_2

set db    [ord::get_db]
set block [ord::get_db_block]
set ::scan_dbu [expr {double([$block getDefUnits])}]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_input_bterm {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc scan_clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterm [scan_input_bterm $net]
        if {$bterm ne ""} {
            return [$bterm getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# A flop whose data come straight from a tie cell or a port, or whose output
# feeds nothing but other flops' data pins, may be a synchronizer's first
# stage, so it never closes a chain.
proc scan_may_be_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
        if {[scan_input_bterm $net] ne ""} {
            return 1
        }
        set driver [scan_driver $net]
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    set out [[$inst findITerm Q] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
        return 0
    }
    set loads 0
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "D"} {
            return 0
        }
        if {![[[$iterm getInst] getMaster] isSequential]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

proc scan_q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Removes a port net's driver, and the buffers and tie cells behind it that
# nothing else reads.
proc scan_free_port_net {net} {
    set driver [scan_driver $net]
    while {$driver ne ""} {
        set inst [$driver getInst]
        $driver disconnect
        set master [$inst getMaster]
        if {![string match sg13g2_buf* [$master getName]] \
                && ![string match sg13g2_inv* [$master getName]] \
                && ![string match sg13g2_tie* [$master getName]]} {
            error "scan_stitch.tcl: [$inst getName] ([$master getName]) drives [$net getName]"
        }
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$upstream eq "NULL"} {
            break
        }
        set others 0
        foreach iterm [$upstream getITerms] {
            if {![$iterm isOutputSignal]} {
                incr others
            }
        }
        if {$others > 0 || [llength [$upstream getBTerms]] > 0} {
            break
        }
        set driver [scan_driver $upstream]
        if {$driver eq ""} {
            break
        }
        set net $upstream
    }
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch.tcl: [$inst getName] is not placed"
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq "" || $root ni $chain_clocks} {
        error "scan_stitch.tcl: [$inst getName] is clocked by '$root', which no chain takes"
    }
    dict lappend domains $root $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Columns of flops, alternately up and down, so that each chain runs through
# one band of the block.
proc scan_order {insts} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]
        set column [expr {int($x / $::scan_column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set members [lsearch -all $chain_clocks $clock]
    set ordered [scan_order [dict get $domains $clock]]
    set total [llength $ordered]
    set parts [llength $members]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last  [expr {($part + 1) * $total / $parts - 1}]
        dict set chains [lindex $members $part] [lrange $ordered $first $last]
    }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# A chain that would end on a possible synchronizer stage ends on the nearest
# flop before it that is none.
foreach index [dict keys $chains] {
    set chain [dict get $chains $index]
    set last [expr {[llength $chain] - 1}]
    for {set pick $last} {$pick >= 0} {incr pick -1} {
        if {![scan_may_be_first_stage [lindex $chain $pick]]} {
            break
        }
    }
    if {$pick < 0} {
        error "scan_stitch.tcl: chain $index has no flop that may close it"
    }
    if {$pick != $last} {
        set tail [lindex $chain $pick]
        set chain [lreplace $chain $pick $pick]
        lappend chain $tail
        dict set chains $index $chain
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set out_master [$db findMaster $::scan_out_buffer]
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set in_net  [$block findNet "$::env(SCAN_IN_PORT)\[$index\]"]
    if {[info exists ::scan_chain_heads] && [dict exists $::scan_chain_heads $index]} {
        set in_net [dict get $::scan_chain_heads $index]
    }
    set out_net [$block findNet "$::env(SCAN_OUT_PORT)\[$index\]"]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
        error "scan_stitch.tcl: no nets for $::env(SCAN_IN_PORT)\[$index\] and $::env(SCAN_OUT_PORT)\[$index\]"
    }

    set previous $in_net
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $previous
        set previous [scan_q_net $inst]
    }

    scan_free_port_net $out_net
    set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set tail_box [[lindex $chain end] getBBox]
    $buffer setLocation [$tail_box xMin] [$tail_box yMin]
    $buffer setPlacementStatus PLACED

    puts "scan_stitch.tcl: chain $index of [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

global_connect
