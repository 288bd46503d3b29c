# ============================================================================
# macros.tcl  -  partitions and spine SRAMs at fixed places
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set die_width   [expr {[[$block getDieArea] dx] / double($dbu)}]
set centre_x    [expr {$die_width / 2.0}]

set margin  $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)

# The partitions' Metal4 pins and the SRAMs' Metal2 pins sit on 0.48 um
# columns, so every macro keeps its pins on the top's tracks.
set column 0.48

proc ::snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc ::macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc ::master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc ::fix_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-7s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# Placement keep-out around a macro
proc ::halo {inst distance} {
    set box   [$inst getBBox]
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grow  [expr {round($distance * [$block getDbUnitsPerMicron])}]
    odb::dbBlockage_create $block \
        [expr {max([$die xMin], [$box xMin] - $grow)}] [expr {max([$die yMin], [$box yMin] - $grow)}] \
        [expr {min([$die xMax], [$box xMax] + $grow)}] [expr {min([$die yMax], [$box yMax] + $grow)}]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set partitions [macros_of corr_part]
if {[llength $partitions] != 4} {
    error "macros.tcl: expected 4 corr_part instances, found [llength $partitions]"
}
lassign [master_size [lindex $partitions 0]] part_width part_height

# Mirrored copies put their pins at x + width - pin, so the sum is snapped.
set west_x  [snap $margin $column]
set east_x  [expr {[snap [expr {$margin + $part_width + $channel + $part_width}] $column] - $part_width}]
if {$east_x - ($west_x + $part_width) > $channel} {
    set east_x [expr {$east_x - $column}]
}
set south_y $core_bottom
# The north row stands one spine above the south row, rather than against the
# core's top edge, because the spine is chosen so that the TopMetal2 pairs
# cross both rows inside the channels that the partition's own fill keeps
# free (see pdn.tcl).
set north_y [expr {$south_y + $part_height + $::env(TOP_SPINE)}]
if {$north_y + $part_height > $core_top} {
    error "macros.tcl: the north partitions end above the core"
}

set part_place {
    0 {west  north R0}
    1 {east  north MY}
    2 {west  south MX}
    3 {east  south R180}
}
foreach inst $partitions {
    if {![regexp {u_part([0-3])$} [$inst getName] -> index]} {
        error "macros.tcl: partition [$inst getName] is not u_part0 to u_part3"
    }
    lassign [dict get $part_place $index] side row_name orient
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [expr {$row_name eq "north" ? $north_y : $south_y}]
    fix_macro $inst $x $y $orient
    halo $inst 2.0
}

set spine_bottom [expr {$south_y + $part_height}]
set spine_top    $north_y

set east_margin  [expr {$die_width - $east_x - $part_width}]
set gap          [expr {$east_x - $west_x - $part_width}]
puts [format "spine %.2f to %.2f um, channel %.2f um, margins %.2f and %.2f um" \
    $spine_bottom $spine_top $gap $west_x $east_margin]
if {$gap > $channel || $west_x < $margin || $east_margin < $margin} {
    error "macros.tcl: channel or margins out of bounds"
}

# ----------------------------------------------------------------------------
# Spine SRAMs
# ----------------------------------------------------------------------------
# One macro row sets the spine's height. The FFT banks stand side by side
# across the centre line, staggered: bank 0 west of the centre against the
# north strip with its pins facing south (R0), bank 1 east of it against the
# south strip with its pins facing north (MX). Each bank's back edge keeps a
# strip to the partitions for their ports, and each pin row faces open spine,
# in which the butterfly, the broadcast and readback registers and the other
# partitions' ports lie. The gap between the banks on the centre line holds
# the clock trunk's centre and the unit gates, and lets the packet port's
# nets pass north from the central channel.
set port_strip $::env(TOP_PORT_STRIP)
set bank_gap   $::env(TOP_BANK_GAP)

proc ::sram_pair {masters} {
    set pair [macros_of $masters]
    if {[llength $pair] != 2} {
        error "macros.tcl: expected a pair of $masters, found [llength $pair]"
    }
    return $pair
}

set banks [sram_pair RM_IHPSG13_2P_512x32_c2_bm_bist]
lassign $banks bank_west bank_east
lassign [master_size $bank_west] bank_width bank_height
set west_bank_x [snap [expr {$centre_x - $bank_gap / 2.0 - $bank_width}] $column]
set east_bank_x [snap [expr {$centre_x + $bank_gap / 2.0}] $column]
fix_macro $bank_west $west_bank_x [expr {floor(($spine_top - $port_strip - $bank_height) / 0.005) * 0.005}] R0
fix_macro $bank_east $east_bank_x [expr {ceil(($spine_bottom + $port_strip) / 0.005) * 0.005}] MX

# Capture buffer at the west end, beside the sample input's logic, stacked
# with the pin rows facing each other. No partition port lies this far west,
# so only a narrow strip separates each SRAM from the partitions.
set capture_strip $::env(TOP_CAPTURE_STRIP)
set captures [sram_pair RM_IHPSG13_1P_512x32_c2_bm_bist]
lassign $captures capture_north capture_south
lassign [master_size $capture_north] capture_width capture_height
set capture_x [snap [expr {$margin + 100.0}] $column]
fix_macro $capture_north $capture_x [expr {floor(($spine_top - $capture_strip - $capture_height) / 0.005) * 0.005}] R0
fix_macro $capture_south $capture_x [expr {ceil(($spine_bottom + $capture_strip) / 0.005) * 0.005}] MX
puts [format "capture SRAMs: %.2f um between their pin rows" \
    [expr {$spine_top - $spine_bottom - 2 * $capture_strip - 2 * $capture_height}]]

foreach inst [concat $banks $captures] {
    halo $inst 5.0
}

# ----------------------------------------------------------------------------
# Read-data registers beside the SRAM pins
# ----------------------------------------------------------------------------
# The SRAM read path keeps about 0.9 ns of the period, and the placer pulls
# these flops towards their loads, so the flops that take an SRAM's DOUT pins
# are held in a band of four rows along its pin edge.
proc ::read_registers {sram} {
    set flops {}
    foreach iterm [$sram getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $sram || [$load isOutputSignal]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isSequential]} {
                    lappend flops $inst
                } elseif {[string match sg13g2_buf* $master]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
    }
    return [lsort -unique $flops]
}

set band_depth [expr {4 * 3.78}]
set band_gap   5.0
foreach sram [concat $banks $captures] {
    set flops [read_registers $sram]
    if {[llength $flops] == 0} {
        error "macros.tcl: no read-data register found for [$sram getName]"
    }
    set box [$sram getBBox]
    set depth [expr {round($band_depth * $dbu)}]
    set gap   [expr {round($band_gap * $dbu)}]
    if {[$sram getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - $gap - $depth}]
        set y1 [expr {[$box yMin] - $gap}]
    } else {
        set y0 [expr {[$box yMax] + $gap}]
        set y1 [expr {[$box yMax] + $gap + $depth}]
    }
    set region [odb::dbRegion_create $block "read_band_[regsub -all {[^A-Za-z0-9]} [$sram getName] _]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    foreach flop $flops {
        $region addInst $flop
    }
    puts "macro [$sram getName]: [llength $flops] read-data registers held beside its pins"
}
