# Flat timing across both levels: the top's final netlist with each partition's final netlist and SPEF in place
# of its timing view, one corner and one mode a session. Usage:
#   CORNER=SS|FF MODE=func|shift OUT=build/flat sta -no_init -exit scripts/flat_timing.tcl
# SLICE and PARTITION name each level's folder of final.v and CORNER.spef (default: sign-off's layout and
# parasitics folders of each level's last whole run).
source build/platform/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out

foreach lib [concat $platform(lib,$corner) $platform(macro_lib,$corner)] {
    read_liberty $lib
}
proc level_dir {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set slice [level_dir SLICE build/signoff/wleq_slice]
set partition [level_dir PARTITION build/signoff/wleq_partition]
set spef_corner $corner
foreach file [list $partition/layout/final.v $slice/layout/final.v $slice/parasitics/$spef_corner.spef $partition/parasitics/$spef_corner.spef] {
    if {![file exists $file]} { error "flat: $file not found" }
}
read_verilog $partition/layout/final.v
read_verilog $slice/layout/final.v
link_design wleq_slice

# Every loaded net is annotated, the partitions' from their own extraction
read_spef $slice/parasitics/$spef_corner.spef
set instances [get_cells -filter "ref_name == wleq_partition" *]
if {[llength $instances] != 8} { error "flat: [llength $instances] partitions found, 8 expected" }
foreach instance $instances {
    read_spef -path [get_full_name $instance] $partition/parasitics/$spef_corner.spef
}

# Port budgets count from the register that the top's own sign-off chose at its mean clock arrival. Read
# flat, the mean would take in the partitions' registers too, about 50 ps earlier, and every port path would
# move by that much (run F3: hold -15.7 ps at scan_in[34]). So the constraints are the ones sign-off resolved
# for this mode and corner, written in ns.
set effective $slice/timing/$mode/$corner/effective.sdc
if {![file exists $effective]} { error "flat: $effective not found" }
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $effective
set_cmd_units -time ps -capacitance fF -resistance kohm
set_propagated_clock [all_clocks]
# The margin that the top's constraints put on the partitions' clock pins stands for the variation that the views
# leave out; read flat, the partitions' own cells carry it, so it comes off here.
unset_clock_uncertainty -setup -hold [get_pins u_part_*/core_clk]
# The top's constraints also take 12% off the views' early clock-to-output arcs; flat, the partitions are no cells of their
# own, and their cells keep the design's 5%.
set_timing_derate -early 0.95 -cell_delay [get_cells u_part_*]
# The partition's own derate for its typical-only SRAM, which the top's constraints do not name
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

report_annotated_delay -list_not_annotated -max_lines 20 > $out/annotation_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_${mode}_$corner.txt
# The edge at each partition's clock pin, taken at the A pins of the partition's buffers on its core_clk net:
# neither sign-off's clock slew check nor the partition's view judges it (run F8: up to 191 ps at SS)
set handle [open $out/clock_pins_${mode}_$corner.txt w]
foreach instance $instances {
    set name [get_full_name $instance]
    set loads [get_pins -of_objects [get_nets $name/core_clk] -filter "direction == input"]
    if {![llength $loads]} { error "flat: no load on $name/core_clk" }
    foreach pin $loads {
        puts $handle [format "%s slew rise max %.1f ps, min %.1f ps" [get_full_name $pin] \
            [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]]
    }
}
close $handle
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set line [format "flat %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps" $mode $corner $setup $tns $hold]
puts $line
set summary [open $out/summary_${mode}_$corner.txt w]
puts $summary $line
close $summary
if {$setup < 0 || $hold < 0} { error "flat $mode $corner: negative slack" }
