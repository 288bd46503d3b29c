# ============================================================================
# fill_timing.tcl  -  what the density fill does to one corner's timing
# ============================================================================
# Sign-off extracts from the database, which holds no fill. This script
# extracts the routed database twice, as it is and with every metal fill
# tile of the GDS added as a grounded special net, and times one corner on
# each. Grounded fill is the bound: floating fill couples a wire to ground
# through two capacitors in series and adds less. One corner a session.
#
# Environment:
#   FT_LIBS       Liberty files of the corner
#   FT_DB         routed database
#   FT_SDC        its constraints
#   FT_BOXES      metal fill tiles, one "Layer x1 y1 x2 y2" (um) a line
#   FT_RCX_RULES  extraction rules
#   FT_CAP_SCALE  the corner's capacitance scale (1.12 maximum, 0.88 minimum)
#   FT_CHECK      max (setup) or min (hold)
#   FT_OUT        output prefix: _nofill.spef, _fill.spef, .txt
#   FT_PATHS      worst endpoints listed in the report

foreach lib $::env(FT_LIBS) {
    read_liberty $lib
}
read_db $::env(FT_DB)

# The constraints name the slow library for their driving cells; the cells
# are taken from the corner's library instead.
set handle [open $::env(FT_SDC)]
set text [read $handle]
close $handle
regsub -all -line {^(\s*set_driving_cell\M.*?)\s-library\s+\S+} $text {\1} text
set corner_sdc $::env(FT_OUT)_constraints.sdc
set handle [open $corner_sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $corner_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off takes the vias' resistance from the kit's LEF; the platform's
# setRC gives them a tenth of it.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
}

# The functional mode, as sign-off's func mode holds these low
foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]] == 1} {
        set_case_analysis 0 [get_ports $port]
    }
}

set check $::env(FT_CHECK)
if {$check ni {max min}} {
    error "fill_timing.tcl: FT_CHECK must be max or min, not $check"
}

proc ::ft_extract {name} {
    set spef $::env(FT_OUT)_$name.spef
    extract_parasitics -ext_model_file $::env(FT_RCX_RULES)
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(FT_CAP_SCALE) PF" text] != 1} {
        error "fill_timing.tcl: $spef has no '*C_UNIT 1 PF' line"
    }
    set handle [open $spef w]
    puts -nonewline $handle $text
    close $handle
    read_spef $spef
}

# The worst endpoints of the check, each once
proc ::ft_endpoints {check count} {
    set result {}
    set seen [dict create]
    foreach path [find_timing_paths -path_delay $check -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_property $path endpoint]
        set name [get_full_name $endpoint]
        if {![dict exists $seen $name] && [dict size $seen] < $count} {
            dict set seen $name 1
            lappend result $endpoint
        }
    }
    return $result
}

# The worst slack of the check
proc ::ft_worst {check} {
    set paths [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "fill_timing.tcl: no $check path"
    }
    return [get_property [lindex $paths 0] slack]
}

# The worst slack of one endpoint over every clock and path group
proc ::ft_slack {check endpoint} {
    set paths [find_timing_paths -to $endpoint -path_delay $check -group_path_count 1 \
                   -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "fill_timing.tcl: no path to [get_full_name $endpoint]"
    }
    return [get_property [lindex $paths 0] slack]
}

set count $::env(FT_PATHS)
ft_extract nofill
set worst_before [ft_worst $check]
set endpoints [ft_endpoints $check $count]
set before {}
foreach endpoint $endpoints {
    lappend before [ft_slack $check $endpoint]
}

# ----------------------------------------------------------------------------
# The fill as a grounded special net
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [odb::dbNet_create $block FILL_ESTIMATE]
$net setSpecial
$net setSigType GROUND
set wire  [odb::dbSWire_create $net ROUTED]
set layers [dict create]
set tiles 0
set handle [open $::env(FT_BOXES)]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} {
        error "fill_timing.tcl: unreadable line '$line' in $::env(FT_BOXES)"
    }
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
            error "fill_timing.tcl: no layer $name in the technology"
        }
        dict set layers $name $layer
    }
    odb::dbSBox_create $wire [dict get $layers $name] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] FILLWIRE
    incr tiles
}
close $handle
if {$tiles == 0} {
    error "fill_timing.tcl: no fill tile in $::env(FT_BOXES)"
}

ft_extract fill
set worst_after [ft_worst $check]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(FT_OUT).txt w]
puts $report [format "fill_timing: %s check, %d fill tiles on %d layers, capacitance scale %s" \
                  $check $tiles [dict size $layers] $::env(FT_CAP_SCALE)]
puts $report [format "worst: %.4f ns without fill, %.4f ns with grounded fill, change %+.4f ns" \
                  $worst_before $worst_after [expr {$worst_after - $worst_before}]]
puts $report "endpoint | slack without fill | with fill | change"
set largest 0.0
foreach endpoint $endpoints slack $before {
    set with [ft_slack $check $endpoint]
    set change [expr {$with - $slack}]
    puts $report [format "%s | %.4f | %.4f | %+.4f" [get_full_name $endpoint] $slack $with $change]
    set largest [expr {min($largest, $change)}]
}
puts $report [format "largest loss among the listed endpoints: %.4f ns" $largest]
close $report
puts "fill_timing: done"
