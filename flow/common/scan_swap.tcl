# Scan swap: every DFFHQN becomes the SDFH of its size and Vt, except the synchronizer flops

set block [ord::get_db_block]
set db [ord::get_db]

set sync_prefixes {}
set handle [open $out/synchronizers.txt]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend sync_prefixes "[string trim $line]." }
}
close $handle

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

proc is_synchronizer {name} {
    global sync_prefixes
    foreach prefix $sync_prefixes {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} $master_name -> size flavour]} continue
    set name [$inst getName]
    if {[is_synchronizer $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

    # Keep the connections, then rebuild the instance under its own name
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_inst setLocation {*}$location
        $scan_inst setOrient $orient
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops now scan flops, $kept synchronizer flops kept plain"
if {$swapped == 0} { error "scan swap found no flop to swap" }
