# Clock tree stage: the level's tree through its clock gates, then setup and hold repair at SS and FF
source flow/common/open.tcl

read_libs {SS FF}
read_db $out/place.odb
read_sdc $design(sdc)
set_estimate_rc
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_dont_use $synth(dont_use)

# SRAM clock pins off the tree
# The tree builder puts SRAMs on a macro tree of their own, clocked well before the registers, and every SRAM
# path then needs hold buffers. We take their clock pins off now and hang each on a leaf of the register tree.
set block [ord::get_db_block]
set held_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    lappend held_clock_pins $iterm
    $iterm disconnect
}

# Tree: LVT buffers and a strong root
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable

# A register that the tree hangs on a branch net gets a buffer of its own beside it
# The tree builder left one register a run on a net of the top's tree that drives 18 to 20 leaf buffers: run F10's
# u_core_regs.u_request_sync.stable read 58.0 ps of clock slew at TT against sign-off's 60 (67.5 ps at SS), and
# the same stage of run F11 put u_window_input.west_window[1] at 61.4 ps at SS on its placement estimate, where F10's
# register had read 57.1. Behind a buffer, the register is as deep in the tree as the registers of the leaves
# beside it. A net counts as a branch when it drives two or more of the tree's buffers.
proc isolate_branch_sinks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} { incr buffers }
            if {[regexp {^(SDF|DFF)} $master]} { lappend registers $iterm }
        }
        if {$buffers < 2} continue
        foreach iterm $registers {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            set inserted [insert_buffer -net [$net getName] \
                -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkbuf_branch_$count -net_name clknet_branch_$count]
            [[[sta::sta_to_db_inst $inserted] findITerm Y] getNet] setSigType CLOCK
            puts "clock: [$inst getName] on branch [$net getName] ($buffers buffers) behind clkbuf_branch_$count"
            incr count
        }
    }
    puts "clock: $count registers on branch nets buffered"
}
isolate_branch_sinks

# Each SRAM clock pin joins the nearest leaf net that clocks ungated registers
# A leaf behind a clock gate stops with the gate's enable, and the RAM then misses writes and reads: run F5 hung
# the partition's RAM on a leaf of the gated tap clock, which equivalence and gate simulation caught.
proc behind_gate {net} {
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return 1 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 1 }
        set net [$input getNet]
    }
    return 1
}

proc leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[behind_gate $net]} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match *DFF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
            if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
        }
        if {$registers} { lappend leaves [list $net [$driver getInst]] }
    }
    return $leaves
}
set leaves [leaf_nets]
foreach iterm $held_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf net buffer
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    $iterm connect $best
    puts "clock: [[$iterm getInst] getName]/clk on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
}
# A buffer of its own beside each hardened block's clock pin (flow/common/open.tcl, buffer_block_clocks)
if {[info exists cts(block_clock_buffer)]} { buffer_block_clocks $cts(block_clock_buffer) }
set_propagated_clock [all_clocks]

# Registers left beyond reach of their leaf driver move to a nearer leaf of the same depth in the same tree, or
# else get a buffer of their own beside them
# The tree builder measures wires straight, so a leaf can serve registers that the partitions between them
# put a long detour away. A buffer alone puts its registers a buffer deeper than the rest of their tree: run F12
# gave u_symbol_output.far_data[80], a register at a sym_data port, a BUFx4 behind its leaf, and it was clocked
# 91 ps at SS after the mean of the port registers, where sign-off allows 5% of the period (60.2 ps). So each far
# register first moves to the nearest leaf within half the reach that has the same source (the clock port or a
# clock gate) and the same number of buffers from it, which the tree builder balanced against its own. Each group
# of those left within 20 um of each other gets a buffer at its centre.

# Source and depth of a clock net: the clock gate or undriven net where the buffers above it start, and their count
proc tree_key {net} {
    set depth 0
    while {$depth < 40} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list [$net getName] $depth] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} { return [list [$inst getName] $depth] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list [$inst getName] $depth] }
        set net [$input getNet]
        incr depth
    }
    error "tree_key: no source within 40 buffers above [$net getName]"
}

# Clock nets that a buffer drives to registers, by source and depth, with their drivers' places
proc register_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
        }
        if {!$registers} continue
        dict lappend leaves [tree_key $net] [list $net {*}[[$driver getInst] getLocation]]
    }
    return $leaves
}

proc split_far_sinks {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set moved 0
    set leaves [register_leaves]
    foreach fault [clock_reach_faults $reach] {
        set net [$block findNet [lindex $fault 0]]
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set key [tree_key $net]
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|ICG|fakeram)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [[$iterm getInst] getLocation] sx sy
            if {(abs($sx - $x) + abs($sy - $y)) / double($dbu) <= $reach / 2.0} continue
            # The nearest leaf of the same source and depth, within half the reach
            set best ""
            set best_distance [expr {$reach / 2.0 * $dbu}]
            if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [dict exists $leaves $key]} {
                foreach leaf [dict get $leaves $key] {
                    lassign $leaf other lx ly
                    if {$other eq $net} continue
                    set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
                    if {$distance <= $best_distance} { set best $other; set best_distance $distance }
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect $best
                puts [format "clock: %s/%s from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
                incr moved
                continue
            }
            lappend far [list $iterm $sx $sy]
        }
        while {[llength $far]} {
            lassign [lindex $far 0] first fx fy
            set group {}
            set rest {}
            foreach sink $far {
                lassign $sink iterm sx sy
                if {abs($sx - $fx) + abs($sy - $fy) <= 20 * $dbu} { lappend group $sink } else { lappend rest $sink }
            }
            set far $rest
            set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
            set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
            set pins [lmap sink $group { get_pins [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName] }]
            set inserted [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
                -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
                -buffer_name clkbuf_far_$count -net_name clknet_far_$count]
            [[[sta::sta_to_db_inst $inserted] findITerm Y] getNet] setSigType CLOCK
            incr count
        }
    }
    puts "clock: $moved registers beyond reach moved to a nearer leaf, $count buffers for the rest"
}
split_far_sinks $cts(reach)
check_clock_reach $cts(reach)

# Port budgets count from the mean clock arrival once the tree is built, so the SDC is read again
set ::clock_tree_built 1
read_sdc $design(sdc)
estimate_parasitics -placement

# Repair, legalize, and repair hold again where legalization moved buffers
repair_electrical
repair_timing -setup -skip_pin_swap
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $out/reports/cts_hold_before.txt
repair_hold
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose

# Reports, each corner
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $out/reports/cts_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $out/reports/cts_hold_FF.txt
report_checks -path_delay min -corner SS -group_path_count 10 -digits 1 > $out/reports/cts_hold_SS.txt
report_clock_skew > $out/reports/cts_skew.txt
report_clock_latency -include_internal_latency > $out/reports/cts_latency.txt
if {[info exists check(block_clock_slew)]} { check_block_clock_slew $check(block_clock_slew) }
set summary [open $out/reports/cts_summary.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_shift [with_shift_mode { format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]] }]"
puts $summary "utilization [format %.1f [expr {100.0 * [rsz::utilization]}]]"
set counts {}
foreach inst [$block getInsts] {
    regexp {^([a-z]+)_} [$inst getName] -> prefix
    if {[info exists prefix]} { dict incr counts $prefix; unset prefix }
}
puts $summary "inserted [lsort -stride 2 $counts]"
close $summary
write_db $out/cts.odb
