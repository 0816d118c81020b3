# The placed partition's SRAM taken for a hardened block: its clock pin gets a buffer of its own, and the edge there is
# then held to 5 ps, which no buffer in the kit gives: check_block_clock_slew must stop
source flow/common/open.tcl
read_libs SS
read_db $out/place.odb
read_sdc $design(sdc)
set design(blocks) fakeram_256x128
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $design(blocks)} { [[$inst findITerm clk] getNet] setSigType CLOCK }
}
if {[buffer_block_clocks BUFx2_ASAP7_75t_R] != 1} { error "vt_block_clock: one SRAM clock pin expected" }
set_estimate_rc
estimate_parasitics -placement
check_block_clock_slew 5
