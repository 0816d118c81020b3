# Report, not a check: the edge at each partition data input of the top's final layout at SS, against the
# 30 ps edge at which the partition's timing views are written (doc/integration.rst, Timing views). Flat
# timing (scripts/flat_timing.tcl) reads the real edges; this shows how far the views' assumption is off.
# Usage, in a checkout whose build/ holds the top's final.odb and final.spef:
#   LEVEL=wleq_slice OUT=build/wleq_slice FLOW_OVERRIDES= NUM_CORES=4 openroad -exit -no_init scripts/block_input_slew.tcl
source flow/common/open.tcl

set edge 30.0
read_libs {SS}
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
read_spef $out/final.spef

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::design(blocks)} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend rows [list [get_full_name $pin] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
}
if {![llength $rows]} { error "block input slew: no data input of a block ($::design(blocks)) found" }
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 1] > $edge} { incr over }
    regsub {\[.*} [lindex [split [lindex $row 0] /] end] {} family
    if {![info exists worst($family)]} { set worst($family) [lindex $row 1] }
}
puts [format "block input slew at SS: %d data inputs, %d over the views' %.0f ps, worst %.1f ps at %s" \
    [llength $rows] $over $edge [lindex $rows 0 1] [lindex $rows 0 0]]
foreach family [lsort [array names worst]] { puts [format "  %-14s worst %.1f ps" $family $worst($family)] }
