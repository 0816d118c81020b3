# ECO, second part: detailed route of the nets that lost their wires, fill, and timing once extracted
source flow/common/open.tcl
source flow/common/eco_common.tcl

read_libs {SS FF}
read_db $out/eco_placed.odb
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Pins the router found without access in an earlier attempt. Their nets were not touched, but their wires
# block the new access points, so they are routed again too.
set access_pins $out/reports/eco_access_pins.txt
if {[file exists $access_pins]} {
    set source [open $access_pins]
    set pins [lsort -unique [split [string trim [read $source]] "\n"]]
    close $source
    foreach pin $pins {
        set net [[$block findITerm $pin] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "eco: wire of [$net getName] destroyed for $pin"
    }
}

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
detailed_route -output_drc $out/reports/eco_drc.rpt -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
check_placement -verbose

fill_level
write_db $out/eco.odb

# Extraction only now, with the database written, because it drops the router's patches
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $out/eco.spef
read_extracted $out/eco.spef
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set after [eco_report $out after_$round]
set summary [open $out/reports/eco_summary.txt a]
puts $summary "router_violations $violations"
close $summary
puts "eco after: $after, router violations $violations"
