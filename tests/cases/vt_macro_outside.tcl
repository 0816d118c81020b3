# Moves the SRAM of a placed partition half outside the core: check_macros must stop on it
source flow/common/open.tcl
read_libs SS
read_db $out/floorplan.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 5000}] $y
    }
}
check_macros
