# Global route of a placed level, for congestion: GROUTE_FROM names the stage database (place now, the clock tree later)
source flow/common/open.tcl

read_libs SS
set from [expr {[info exists ::env(GROUTE_FROM)] ? $::env(GROUTE_FROM) : "place"}]
read_db $out/$from.odb
read_sdc $design(sdc)
set_estimate_rc

# Stock layer reduction of the kit, on the level's own layers
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) 0.25

# A route that overflows still writes its congestion report, so the map can be read
global_route -congestion_iterations 30 -congestion_report_file $out/reports/groute_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/reports/groute_setup.txt
set summary [open $out/reports/groute_summary.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $summary
write_db $out/groute.odb
