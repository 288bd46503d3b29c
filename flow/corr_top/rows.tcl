# ============================================================================
# rows.tcl  -  placement rows in the spine only
# ============================================================================

cut_rows

# Rows beside the partitions (central channels and margins) would bring rails
# and their via stacks to TopMetal1 into the 30 um channel, where they take
# most of the Metal2 and Metal4 tracks that the packet ports need. No cell is
# placed there, so those rows are removed.
set block [ord::get_db_block]
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_part"} {
        set box [$inst getBBox]
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
if {[llength $bands] != 4} {
    error "rows.tcl: expected 4 placed partitions, found [llength $bands]"
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach band $bands {
        lassign $band low high
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "rows.tcl: $removed rows beside the partitions removed"
