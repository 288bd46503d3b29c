# ============================================================================
# macro_place.tcl  -  reference SRAM south-west, partial banks north
# ============================================================================

set ::part_ref_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set ::part_bank_master RM_IHPSG13_2P_512x32_c2_bm_bist

proc part_macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Bank order comes from the instance paths, which differ only in the bank index.
proc part_bank_index {inst other} {
    set name  [$inst getName]
    set peer  [$other getName]
    set limit [expr {min([string length $name], [string length $peer])}]
    for {set i 0} {$i < $limit} {incr i} {
        if {[string index $name $i] ne [string index $peer $i]} {
            break
        }
    }
    if {![regexp {^\d+} [string range $name $i end] index]} {
        error "macro_place.tcl: no bank index in [$inst getName] against [$other getName]"
    }
    return $index
}

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------
set references [part_macros_of $::part_ref_master]
set banks      [part_macros_of $::part_bank_master]
if {[llength $references] != 1 || [llength $banks] != 2} {
    error "macro_place.tcl: expected 1 reference SRAM and 2 banks, found [llength $references] and [llength $banks]"
}
lassign $banks first second
if {[part_bank_index $first $second] > [part_bank_index $second $first]} {
    set banks [list $second $first]
}

# ----------------------------------------------------------------------------
# Core frame
# ----------------------------------------------------------------------------
set block   [ord::get_db_block]
set dbu     [expr {double([$block getDefUnits])}]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set site_w  0.48
set row_h   3.78

proc part_snap_down {value origin step} {
    return [format %.2f [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The reference SRAM sits in the south-west corner, flipped so that its pins
# face north into the datapath.
place_macro -macro_name [[lindex $references 0] getName] \
    -location [list $core_x0 $core_y0] -orientation MX -exact

# The banks sit flush with the north edge, pins facing south, bank 0 at the
# west end above lane 0 and bank 1 at the east end above lane 1.
set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr {[$bank_master getWidth] / $dbu}]
set bank_h [expr {[$bank_master getHeight] / $dbu}]
set bank_y [part_snap_down [expr {$core_y1 - $bank_h}] $core_y0 $row_h]
set east_x [part_snap_down [expr {$core_x1 - $bank_w}] $core_x0 $site_w]

place_macro -macro_name [[lindex $banks 0] getName] \
    -location [list $core_x0 $bank_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] \
    -location [list $east_x $bank_y] -orientation R0 -exact

foreach inst [concat $references $banks] {
    $inst setPlacementStatus FIRM
    puts "macro_place.tcl: [$inst getName] at [$inst getLocation] [$inst getOrient]"
}
