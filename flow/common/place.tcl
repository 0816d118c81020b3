# Placement stage: global placement, pins, scan chains, repair and detailed placement at SS
source flow/common/open.tcl

read_libs SS
read_db $out/pdn.odb
read_sdc $design(sdc)
set_estimate_rc
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_dont_use $synth(dont_use)

# Pins follow the cells they serve
global_placement -skip_io -density $place(density)
source flow/$level/floorplan.tcl
place_level_pins

# Port registers at their pins
# The placer drew the east edge's symbol and error registers 400 um west, toward the logic they share, and left
# the port wire to repair (run F3). A level may name ports whose first register is held beside the pin while the
# rest is placed around it.
proc port_register {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach step {1 2} {
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} { return $inst }
            if {[regexp {^(BUF|INV)} $master]} { lappend found $inst }
        }
        if {[llength $found] != 1} { return {} }
        set pin [expr {[$bterm getIoType] eq "OUTPUT" ? "A" : "Y"}]
        set net [[[lindex $found 0] findITerm $pin] getNet]
    }
    return {}
}

set held_registers {}
if {[info exists place(pin_registers)]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        if {![llength [lmap pattern $place(pin_registers) { if {[string match $pattern [$bterm getName]]} { set pattern } else continue }]]} continue
        set inst [port_register $bterm]
        if {$inst eq {} || [lsearch -exact $held_registers $inst] >= 0} continue
        set box [$bterm getBBox]
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held_registers $inst
    }
    puts "placement: [llength $held_registers] port registers held at their pins"
}

# Registers that a level keeps together at a site of its choice, in um
if {[llength [info procs held_register_sites]]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {inst site} [held_register_sites] {
        lassign $site x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend held_registers $inst
    }
    puts "placement: [llength $held_registers] registers held in all"
}

# Chains are stitched by location, once the flops have one
global_placement -density $place(density) -timing_driven
foreach inst $held_registers { $inst setPlacementStatus PLACED }
source flow/common/scan_stitch.tcl
# Scan ports had no cells when the pins were first placed, so they sat together in one corner (run K1: a chain
# input 460 um from its first flop). A level may place its pins again once the chains exist.
if {[info exists place(pins_after_scan)] && $place(pins_after_scan)} {
    place_level_pins
}
check_constrained

# Repair at SS
buffer_logic_ports
check_port_buffers
if {[info exists place(block_input_buffer)]} {
    buffer_block_inputs $place(block_input_buffer)
}
estimate_parasitics -placement
repair_electrical
repair_timing -setup -skip_pin_swap -verbose
# A register drawn down a channel toward a south pin can sit a whole partition height from a free row.
detailed_placement -max_displacement $place(max_displacement)
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/reports/place_hold.txt
report_design_area
set summary [open $out/reports/place_summary.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "utilization [format %.1f [expr {100.0 * [rsz::utilization]}]]"
close $summary
write_db $out/place.odb
