# Constraint check on a placed level: every name matches and every endpoint is constrained
source flow/common/open.tcl

read_libs SS
read_db $out/place.odb
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : $design(sdc)}]
read_sdc $sdc
check_constrained
