# An inverter's input moved onto the net of the placed partition's first output port: check_port_buffers must stop
source flow/common/open.tcl
read_db $out/place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { set net [$bterm getNet]; break }
}
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} { set iterm [$inst findITerm A]; break }
}
[$iterm getNet] setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$iterm connect $net
check_port_buffers
