# Common start of every OpenROAD stage

set level $::env(LEVEL)
set out $::env(OUT)
source build/platform/platform.tcl
source flow/common/config.tcl
source flow/$level/config.tcl
foreach {name value} $::env(FLOW_OVERRIDES) {
    puts "override: $name = $value"
    set $name $value
}
set_thread_count $::env(NUM_CORES)

# The kit's libraries carry timing groups on output ports that OpenSTA ignores
suppress_message STA 1212
file mkdir $out/reports $out/logs

# A constraint that names nothing must stop the flow. OpenSTA only warns about it, so those warnings become errors here.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        error "STA-[format %04d $id] $message"
    }
    ::sta::sta_warn_plain $id $message
}

proc read_lefs {} {
    global platform
    read_lef $platform(tech_lef)
    foreach lef [concat $platform(cell_lefs) $platform(macro_lefs) [level_lefs]] {
        read_lef $lef
    }
}

# One corner, or several in one session
proc read_libs {corners} {
    global platform
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [concat $platform(lib,$corner) $platform(macro_lib,$corner) [level_libs $corner]] {
            read_liberty {*}$corner_args $lib
        }
    }
}

# The top reads the partition's own views
proc level_lefs {} {
    global design
    if {![info exists design(blocks)]} { return {} }
    lmap block $design(blocks) { string cat build/$block/views/$block.lef }
}

proc level_libs {corner} {
    global design
    if {![info exists design(blocks)]} { return {} }
    lmap block $design(blocks) { string cat build/$block/views/${block}_$corner.lib }
}

proc set_estimate_rc {} {
    global platform route
    source $platform(rc)
    # The kit's clock wire estimate is 51 ohm/um, where M5 has 19: clock nets are estimated on M5.
    set_wire_rc -clock -layer $route(clock_rc_layer)
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.7e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.7e-01
}

source flow/common/checks.tcl
