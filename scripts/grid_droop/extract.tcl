# ============================================================================
# extract.tcl  -  supply network of one net as a SPICE deck
# ============================================================================

foreach variable {GRID_LEFS GRID_DEF GRID_NET GRID_VOLTAGE GRID_SOURCES GRID_DECK} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "GRID ERROR $variable is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
foreach lef $::env(GRID_LEFS) { read_lef $lef }
read_def $::env(GRID_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# The resistances are the technology LEF's, as read. Nothing in this session
# scales them, and the wrapper compares them with the LEF's own text.
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING" || $type eq "CUT"} {
        puts [format "GRID LAYER %s %s %.6g" [$layer getName] $type [$layer getResistance]]
    }
}

# ----------------------------------------------------------------------------
# Supplies and instance power
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(GRID_VOLTAGE) }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# Every instance gets a power, zero where none is given, since the deck
# writer stops at an instance without one.
set watts [dict create]
if {[info exists ::env(GRID_POWER)] && $::env(GRID_POWER) ne ""} {
    set stream [open $::env(GRID_POWER)]
    while {[gets $stream line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            puts "GRID ERROR unreadable power line '$line'"
            exit 1
        }
        dict set watts [lindex $line 0] [lindex $line 1]
    }
    close $stream
}
set scene [sta::cmd_scene]
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power 0.0
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        incr powered
    }
    psm::set_inst_power $inst $scene $power
}
puts "GRID POWERED $powered [dict size $watts] [llength [$block getInsts]]"

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
# A cut (layer and box in um) takes the net's wires out of the box, for the
# cases that must fail. Wires that cross the box keep their parts outside.
set net [$block findNet $::env(GRID_NET)]
if {$net eq "NULL"} {
    puts "GRID ERROR no net $::env(GRID_NET)"
    exit 1
}

# The net's own pins are kept as wires, and a new pin holds a small box at
# each source point, so that the solver feeds the net there alone.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
if {[info exists ::env(GRID_CUT)] && $::env(GRID_CUT) ne ""} {
    foreach {layer_name x0 y0 x1 y1} $::env(GRID_CUT) {
        set layer [$tech findLayer $layer_name]
        set cut [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
        lassign $cut cx0 cy0 cx1 cy1
        set removed 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    # A via that lands on the cut layer inside the box goes too
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
                    if {[$box xMax] <= $cx0 || [$box xMin] >= $cx1 || [$box yMax] <= $cy0 || [$box yMin] >= $cy1} continue
                    odb::dbSBox_destroy $box
                    incr removed
                    continue
                }
                if {[$box getTechLayer] ne $layer} continue
                set bx0 [$box xMin]
                set by0 [$box yMin]
                set bx1 [$box xMax]
                set by1 [$box yMax]
                if {$bx1 <= $cx0 || $bx0 >= $cx1 || $by1 <= $cy0 || $by0 >= $cy1} continue
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr removed
                foreach piece [list \
                        [list $bx0 $by0 [expr {min($bx1, $cx0)}] $by1] \
                        [list [expr {max($bx0, $cx1)}] $by0 $bx1 $by1] \
                        [list [expr {max($bx0, $cx0)}] $by0 [expr {min($bx1, $cx1)}] [expr {min($by1, $cy0)}]] \
                        [list [expr {max($bx0, $cx0)}] [expr {max($by0, $cy1)}] [expr {min($bx1, $cx1)}] $by1]] {
                    lassign $piece px0 py0 px1 py1
                    if {$px1 > $px0 && $py1 > $py0} {
                        odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $shape
                    }
                }
            }
        }
        puts "GRID CUT $layer_name $x0 $y0 $x1 $y1 $removed"
    }
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net grid_source]
}
set pin [odb::dbBPin_create $port]
set stream [open $::env(GRID_SOURCES)]
set sources 0
while {[gets $stream line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        puts "GRID ERROR no layer $layer_name"
        exit 1
    }
    set half [expr {round(1.1 * $units)}]
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr sources
}
close $stream
$pin setPlacementStatus FIRM
puts "GRID SOURCES $sources"

# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------
set error_file [file rootname $::env(GRID_DECK)].open.txt
file delete -force $error_file
analyze_power_grid -net $::env(GRID_NET) -error_file $error_file
if {[file exists $error_file] && [file size $error_file] > 0} {
    puts "GRID ERROR the net has unconnected shapes, listed in $error_file"
    exit 1
}
write_pg_spice -net $::env(GRID_NET) $::env(GRID_DECK)
puts "GRID DONE"
