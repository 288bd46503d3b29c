# ============================================================================
# scan.tcl  -  top chains stitched ahead of the partitions' chains
# ============================================================================

# Chains 0 to 3 run through the top's core flops and then through the four
# partitions, which the netlist already chains from u_part0 to u_part3. The
# partitions' chain is taken off the scan ports here, the shared stitching
# closes every chain on its scan_out port, and chains 0 to 3 are then turned
# into u_part0 and the ports handed back to u_part3.
set block [ord::get_db_block]
set ::top_part_chains {0 1 2 3}

proc ::top_find_iterm {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "scan.tcl: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "scan.tcl: $inst_name has no pin $pin_name"
    }
    return $iterm
}

# Removes the buffers and inverters left driving nothing once a chain end is
# taken away.
proc ::top_sweep_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
            return
        }
        set input [$inst findITerm A]
        set upstream [$input getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# ----------------------------------------------------------------------------
# Partitions' chains off the scan ports
# ----------------------------------------------------------------------------
foreach index $::top_part_chains {
    set head [top_find_iterm u_part0 "scan_in\[$index\]"]
    set tail [top_find_iterm u_part3 "scan_out\[$index\]"]
    set head_net [$head getNet]
    set tail_net [$tail getNet]
    $head disconnect
    $tail disconnect
    top_sweep_dangling $head_net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
source $::env(SCAN_STITCH_TCL)

# ----------------------------------------------------------------------------
# Top chains into u_part0, partitions' chains back onto the ports
# ----------------------------------------------------------------------------
foreach index $::top_part_chains {
    set buffer [$block findInst "scan_out_buffer_$index"]
    if {$buffer eq "NULL"} {
        error "scan.tcl: chain $index has no end buffer"
    }
    set out_net [$block findNet "$::env(SCAN_OUT_PORT)\[$index\]"]
    set link [odb::dbNet_create $block "top_scan_link_$index"]
    set output [$buffer findITerm X]
    $output disconnect
    $output connect $link
    [top_find_iterm u_part0 "scan_in\[$index\]"] connect $link
    [top_find_iterm u_part3 "scan_out\[$index\]"] connect $out_net
    puts "scan.tcl: chain $index enters u_part0 through [$buffer getName]"
}
