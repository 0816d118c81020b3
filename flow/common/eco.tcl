# ECO on a routed level: repair on extracted parasitics, legalization of the new and resized cells alone, and
# an incremental global route of the nets they touch. flow/common/eco_route.tcl routes them in detail and fills.
source flow/common/open.tcl
source flow/common/eco_common.tcl

read_libs {SS FF}
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_db $out/$from.odb
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $synth(dont_use)
set block [ord::get_db_block]

# Fill goes before any parasitics are read: removed once they stand, it leaves the estimator with changes that
# repair then refuses (EST-0104, run F7's second round, whose database is filled where route.odb is not).
remove_fillers

# Nets that repair makes or changes are estimated from placement, all others keep their extracted parasitics
estimate_parasitics -placement
read_extracted $out/$from.spef

if {$round == 1} { file delete -force $out/reports/eco_summary.txt }
file delete -force $out/reports/eco_changes_$round.txt $out/eco_placed.odb
set summary [open $out/reports/eco_summary.txt a]
puts $summary "round $round from $from.odb"
close $summary
set before [eco_report $out before_$round]
puts "eco before: $before"

# Nothing to repair
set repair_needed [expr {[dict get $before wns] < 0 || [dict get $before hold] < 0 || [dict get $before hold_shift] < 0
    || [dict get $before slew_pins] > 0 || [dict get $before cap_pins] > 0}]
if {!$repair_needed} {
    puts "eco: no violation, $from.odb passes unchanged but for fill"
    fill_level
    write_db $out/eco.odb
    exit
}

# Cells and nets before repair
proc cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_snapshot {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set terms [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
        dict set nets [$net getName] [lsort $terms]
    }
    return $nets
}

set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]

# Repair with the route stage's margins. Its extra hold uncertainty at the SRAMs corrects the global-route
# estimate, which extracted parasitics do not need, so it is left out here.
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
global_route -start_incremental
repair_electrical
# Removing a buffer merges two nets, and the global router cannot merge nets that have only detailed wires (GRT-0703)
# Setup is repaired to a margin, since the new wires read worse than their estimate: run F6's first round
# repaired to +0.6 ps, and the routed result read -0.9 ps.
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $eco_setup_margin
repair_hold
set upsized [upsize_electrical $out $round]
puts "eco: $upsized drivers upsized for slew or capacitance"
set summary [open $out/reports/eco_summary.txt a]
puts $summary "upsized_$round $upsized"
close $summary

# Legalize new and resized cells alone: every other cell is locked in place meanwhile
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED COVER}} continue
    lappend held $inst $status
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $place(max_displacement)
foreach {inst status} $held { $inst setPlacementStatus $status }
check_placement -verbose

# What changed
set cells_after [cell_snapshot $block]
set added {}
set resized {}
set moved {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
        lappend resized $name
    } elseif {[dict get $cells_before $name] ne $cell} {
        lappend moved $name
    }
}
set removed {}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}

set changed_nets {}
dict for {name terms} [net_snapshot $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
        dict set changed_nets $name 1
    }
}
foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}

# Wires of changed nets go, all others stay for the router to keep
set destroyed 0
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

# The global router destroys the wires of the nets it finds dirty, which may be more than ours. Every routable
# net left without a wire is counted, so that a reroute of the whole block cannot pass unseen.
set unlisted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} continue
    if {[$net getWire] eq "NULL" && ![dict exists $changed_nets [$net getName]]} {
        dict set changed_nets [$net getName] 1
        incr unlisted
    }
}

set changes [open $out/reports/eco_changes_$round.txt w]
puts $changes "cells added [llength $added], resized [llength $resized], moved [llength $moved], removed [llength $removed]"
puts $changes "nets to reroute [dict size $changed_nets] of [dict size $nets_before], wires destroyed $destroyed, by the global router alone $unlisted"
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    foreach name $names { puts $changes "$kind $name" }
}
foreach name [dict keys $changed_nets] { puts $changes "net $name" }
close $changes
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [dict size $changed_nets] nets to reroute"

write_db $out/eco_placed.odb
