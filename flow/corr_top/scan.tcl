# ============================================================================
# scan.tcl  -  top chains stitched behind the partitions' chains
# ============================================================================

# Chains 0 to 3 enter u_part0 from the scan ports and leave u_part3 as the
# RTL chains them, so that every partition input keeps its RTL driver. The
# top's own flops of these chains follow u_part3 and end on the scan_out
# ports. Chains 4 and 5 hold top flops only.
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

# ----------------------------------------------------------------------------
# Partitions' chain ends as chain heads
# ----------------------------------------------------------------------------
set ::scan_chain_heads [dict create]
set old_tails {}
foreach index $::top_part_chains {
    set tail [top_find_iterm u_part3 "scan_out\[$index\]"]
    lappend old_tails [$tail getNet]
    $tail disconnect
    set link [odb::dbNet_create $block "top_scan_link_$index"]
    $tail connect $link
    dict set ::scan_chain_heads $index $link
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
source $::env(SCAN_STITCH_TCL)

# ----------------------------------------------------------------------------
# Old chain ends
# ----------------------------------------------------------------------------
foreach net $old_tails {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach index $::top_part_chains {
    set head [top_find_iterm u_part0 "scan_in\[$index\]"]
    if {[$head getNet] eq "NULL"} {
        error "scan.tcl: u_part0/scan_in\[$index\] is left open"
    }
    puts "scan.tcl: chain $index leaves u_part3 on [dict get $::scan_chain_heads $index]"
}
