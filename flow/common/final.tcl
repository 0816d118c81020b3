# Final stage on the filled ECO database: extraction, timing at SS and FF on the extracted parasitics, and the layout and netlist for sign-off
source flow/common/open.tcl

read_libs {SS FF}
read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]

check_placement -verbose
check_port_buffers

# Database and DEF first, because extraction drops the router's patches
write_db $out/final.odb
write_def $out/final.def
# Physical cells carry no logic, so the netlist for flat timing and simulation leaves them out
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v

# One set of extraction rules for the kit, so both corners read the same parasitics
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $out/final.spef
read_extracted $out/final.spef
if {[info exists check(block_clock_slew)]} { check_block_clock_slew $check(block_clock_slew) }
check_clock_slew $check(clock_slew)

report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $out/reports/final_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $out/reports/final_hold_FF.txt
report_checks -path_delay min -corner SS -group_path_count 10 -digits 1 > $out/reports/final_hold_SS.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
report_clock_skew > $out/reports/final_skew.txt
set summary [open $out/reports/final_summary.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "utilization [format %.1f [expr {100.0 * [rsz::utilization]}]]"
close $summary
