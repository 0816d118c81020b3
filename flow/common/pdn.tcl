# Power grid stage
source flow/common/open.tcl

read_libs SS
read_db $out/floorplan.odb

source flow/$level/pdn.tcl
pdngen

global_connect
check_supplies
write_db $out/pdn.odb
