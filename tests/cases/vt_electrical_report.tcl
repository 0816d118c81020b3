# A slew report with a line of a form that the ECO's upsizing does not know: electrical_report_rows must stop
source flow/common/eco_common.tcl
set file [lindex $argv 0]
set report [open $file w]
puts $report "max slew\n\nPin                                    Limit    Slew   Slack\n------------------------------------------------------------"
puts $report "wire19294/A                           320.00  346.14  -26.14 (VIOLATED)"
puts $report "block_buffer_266412346/A              320.00  329.51   -9.51 (VIOLATED)"
puts $report "place7478/Y                           320.00  301.12   18.88 (MET)"
puts $report "wire19294/A                           320.00  346.14  -26.14 (VIOLATED"
close $report
puts [electrical_report_rows $file]
