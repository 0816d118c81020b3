# Clock tree stage: the level's tree through its clock gates, then setup and hold repair at SS and FF
source flow/common/open.tcl

read_libs {SS FF}
read_db $out/place.odb
read_sdc $design(sdc)
set_estimate_rc
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_dont_use $synth(dont_use)

# Tree: LVT buffers and a strong root
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival once the tree is built, so the SDC is read again
set ::clock_tree_built 1
read_sdc $design(sdc)
estimate_parasitics -placement

# Repair, legalize, and repair hold again where legalization moved buffers
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
repair_timing -setup -skip_pin_swap
# A small hold margin over the 8 ps uncertainty, since flat timing reads hold inside a block a few ps worse
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose

# Reports, each corner
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $out/reports/cts_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $out/reports/cts_hold_FF.txt
report_checks -path_delay min -corner SS -group_path_count 10 -digits 1 > $out/reports/cts_hold_SS.txt
report_clock_skew > $out/reports/cts_skew.txt
set summary [open $out/reports/cts_summary.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "utilization [format %.1f [expr {100.0 * [rsz::utilization]}]]"
close $summary
write_db $out/cts.odb
