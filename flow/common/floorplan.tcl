# Floorplan stage: outline, macros, taps, pins and scan flops
source flow/common/open.tcl

read_lefs
read_libs SS
read_verilog $out/synth.v
link_design $design(top)
read_sdc $design(sdc)

source flow/$level/floorplan.tcl
make_floorplan
place_level_pins
source flow/common/scan_swap.tcl

check_macros
report_design_area
write_db $out/floorplan.odb
