# The placed partition's clock propagated before any tree is built, so that its port drives every register clock
# pin over the whole block: check_clock_slew must stop
source flow/common/open.tcl
read_libs SS
read_db $out/place.odb
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
set_estimate_rc
estimate_parasitics -placement
check_clock_slew $check(clock_slew)
