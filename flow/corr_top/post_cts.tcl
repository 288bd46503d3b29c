# ============================================================================
# post_cts.tcl  -  branch delays, late port registers and repair
# ============================================================================

# The port budgets and the neighbours' clock exist only once the tree is
# built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] view_latency.tcl]

# Late arrival of a clock pin at the slow corner
proc ::top_clock_arrival {pin {clock core_clk}} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "post_cts.tcl: no $clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Puts a chain of cells ahead of pins on one net until their arrival has
# grown by extra. The chain grows at its head, away from the pins.
set ::top_chain_cells {}
proc ::top_delay_pins {pins extra name {clock core_clk}} {
    set start [top_clock_arrival [lindex $pins 0] $clock]
    set head [insert_buffer -buffer_cell $::env(TOP_CHAIN_DRIVER) -load_pins $pins \
        -buffer_name $name -net_name $name]
    lappend ::top_chain_cells [get_full_name $head]
    estimate_parasitics -placement
    set arrival [top_clock_arrival [lindex $pins 0] $clock]
    set stages 1
    while {$arrival - $start < $extra - 0.06 && $stages < 24} {
        set left [expr {$extra - ($arrival - $start)}]
        set cell [expr {$left > 0.9 ? $::env(TOP_CHAIN_COARSE) : $left > 0.4 ? $::env(TOP_CHAIN_MEDIUM) : $::env(TOP_CHAIN_FINE)}]
        set head [insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name $head]/A] \
            -buffer_name ${name}_$stages -net_name ${name}_$stages]
        lappend ::top_chain_cells [get_full_name $head]
        estimate_parasitics -placement
        set arrival [top_clock_arrival [lindex $pins 0] $clock]
        incr stages
    }
    return [list $stages [expr {$arrival - $start}]]
}

# Clock pins of the registers and macros that a clock pin feeds
proc ::top_branch_sinks {iterm} {
    set found {}
    set nets [list [[$iterm getInst] getFirstOutput]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets output]
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK" || ([$master isSequential] && [$master getName] ne "sg13g2_slgcp_1")} {
                lappend found "[$inst getName]/[[$load getMTerm] getName]"
            } elseif {[$inst getFirstOutput] ne "NULL"} {
                lappend nets [$inst getFirstOutput]
            }
        }
    }
    return $found
}

proc ::top_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ----------------------------------------------------------------------------
# Tap branches to one arrival
# ----------------------------------------------------------------------------
# Each branch of the spine tap (unit gates, free-running registers and the
# partitions) is delayed ahead of its first cell until the median arrival of
# its registers meets a common target. A partition's registers count at its
# clock pin plus the latency of its timing view, less TOP_PART_VIEW_OFFSET,
# by which flat timing on sign-off's parasitics finds them earlier. The
# target is as late as the partitions' pin budget allows, and never before
# the latest branch, so that the late port registers stay as close as they
# can to the rest.
set block [ord::get_db_block]
set part_latency [expr {[view_clock_latency $::env(PART_LIB_SLOW)] - $::env(TOP_PART_VIEW_OFFSET)}]
set branches {}
foreach name $::top_branch_entries {
    set entry [$block findInst $name]
    set iterm [$entry findITerm [expr {[string match clk_* $name] ? "A" : "CLK"}]]
    set arrivals {}
    foreach sink [top_branch_sinks $iterm] {
        set pin [get_pins $sink]
        set arrival [top_clock_arrival $pin]
        if {[string match u_part* $sink]} {
            set arrival [expr {$arrival + $part_latency}]
        }
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        error "post_cts.tcl: branch [$entry getName] reaches no register"
    }
    dict set branches [$entry getName] [top_median $arrivals]
}
set target [tcl::mathfunc::max {*}[dict values $branches] [expr {$::env(TOP_PART_PIN_LATENCY) + $part_latency}]]
puts [format "branch target %.3f ns, partition registers %.3f ns behind their pins" $target $part_latency]
set index 0
dict for {name median} $branches {
    set pin [get_pins $name/[expr {[string match clk_* $name] ? "A" : "CLK"}]]
    if {$target - $median > 0.05} {
        lassign [top_delay_pins $pin [expr {$target - $median}] clk_branch_$index] stages added
    } else {
        lassign {0 0.0} stages added
    }
    puts [format "branch %-36s median %.3f ns, %2d stages, +%.3f ns" $name $median $stages $added]
    incr index
}

# ----------------------------------------------------------------------------
# Sample clock
# ----------------------------------------------------------------------------
# In scan shift every clock runs in step from the tester, and sample_rst_n
# reaches the core side's reset synchronizers as a timed input. The sample
# clock's tree is therefore delayed at its root to the core target, so that
# removal and hold between the two domains do not see the core tree's depth.
set sample_loads {}
foreach iterm [[$block findNet sample_clk] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sample_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks sample_clk]] {
    lappend arrivals [top_clock_arrival $pin sample_clk]
}
set median [top_median $arrivals]
if {$target - $median > 0.05} {
    lassign [top_delay_pins [get_pins $sample_loads] [expr {$target - $median}] clk_sample sample_clk] stages added
    puts [format "sample clock median %.3f ns, %2d stages, +%.3f ns" $median $stages $added]
}

# ----------------------------------------------------------------------------
# Packet and synthesizer port registers
# ----------------------------------------------------------------------------
# The neighbours are balanced to 5.1 ns, so every register on a packet or
# synthesizer port path is clocked close to that, behind a delay chain added
# to its leaf net of the tree.
set port_outputs [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid pkt_out_last synth_*}]
set port_inputs  [get_ports {pkt_in_data[*] pkt_in_valid pkt_in_last pkt_out_ready}]
set port_cells   [get_fanin -to $port_outputs -startpoints_only -only_cells]
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
    lappend port_cells [$pin instance]
}

set leaf_pins [dict create]
foreach cell $port_cells {
    if {![get_property $cell is_sequential]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
            dict set leaf_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] 1
        }
    }
}

set index 0
dict for {net pins} $leaf_pins {
    set pins [get_pins [dict keys $pins]]
    set extra [expr {$::env(TOP_PORT_LATENCY) - [top_clock_arrival [lindex $pins 0]]}]
    if {$extra > 0.05} {
        lassign [top_delay_pins $pins $extra clk_port_$index] stages added
        puts [format "port clock %-34s %2d pins, %2d stages, +%.3f ns" $net [llength $pins] $stages $added]
    }
    incr index
}
# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------
# The last flop of a core chain drives its scan output, which the functional
# mode times as a port against the registers' mean arrival. A last flop on an
# early branch, beside an SRAM for example, is delayed to the branch target.
set index 0
foreach cell [get_fanin -to [get_ports scan_out*] -startpoints_only -only_cells] {
    if {![get_property $cell is_sequential]} {
        continue
    }
    set pin [get_pins [get_full_name $cell]/CLK]
    if {[catch {top_clock_arrival $pin} arrival]} {
        continue
    }
    if {$target - $arrival > 0.2} {
        lassign [top_delay_pins $pin [expr {$target - $arrival}] clk_chain_end_$index] stages added
        puts [format "chain end %-40s %.3f ns, %2d stages, +%.3f ns" [get_full_name $cell] $arrival $stages $added]
    }
    incr index
}

set_dont_touch [get_cells $::top_chain_cells]
detailed_placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching input port drives a single buffer, which later steps keep.
# The scan stitch can leave a chain's first flop straight on its port.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}
            || [lsearch -exact {core_clk sample_clk tap_tck} [$bterm getName]] >= 0} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [insert_buffer -buffer_cell $::env(TOP_CHAIN_DRIVER) -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_buffer]
    lappend port_buffers [get_full_name $buffer]
}
if {[llength $port_buffers] > 0} {
    set_dont_touch [get_cells $port_buffers]
    puts "port buffers: [llength $port_buffers] added"
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
