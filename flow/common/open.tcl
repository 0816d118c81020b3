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
    # A level's own values, where its extraction read more than the kit's estimate
    if {[info exists route(layer_rc)]} {
        foreach {layer rc} $route(layer_rc) {
            set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
        }
    }
    if {[info exists route(signal_rc)]} {
        set_wire_rc -signal -resistance [lindex $route(signal_rc) 0] -capacitance [lindex $route(signal_rc) 1]
    }
}

source flow/common/checks.tcl

# The SDC holds the scan enable, and at the top test mode, constant, so repair would leave their nets, which
# reach every flip-flop, unbuffered. They are freed for the electrical repair alone.
proc repair_electrical {} {
    global repair
    set held [get_ports -quiet {scan_en test_mode}]
    foreach port $held { unset_case_analysis $port }
    repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
    foreach port $held { set_case_analysis 0 $port }
}

# Port buffers
# Sign-off wants a buffer at every port that switches, whatever the port meets: a port wired straight to a
# flip-flop's D pin failed it (run F3, hwdata). That includes the scan enable and test mode, which the func SDC holds
# by case analysis but which switch in shift mode (run F5: test_mode had none). Clocks are left alone.
# Each buffer stands at its pin, and every port net is then kept as it is, so that no later repair puts a cell
# between a port and its buffer: run F5's partition had a hold cell there, which read 381 ps behind the top's wire.
proc buffer_logic_ports {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set count 0
    set kept 0
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {$name in {core_clk fabric_clk}} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        if {!([llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
            set box [$bterm getBBox]
            set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
            set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
            # Named here, because insert_buffer crashes while making up a name of its own
            insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
                -buffer_name port_buffer_$count -net_name port_net_$count
            incr count
        }
        # An output's buffer drives the port alone. insert_buffer hangs every load of the net behind the new
        # buffer, so a net that also fed logic inside left that logic on the port net, which is kept from
        # repair: runs F6 and F7 failed sign-off on four inverters there (424.7 ps of slew at SS on scan_out[36]).
        # Those loads go back to the buffer's input.
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr moved [port_buffer_alone $bterm]
        }
        [$bterm getNet] setDoNotTouch 1
        incr kept
    }
    puts "ports: $count buffered, $kept port nets kept, $moved loads moved off output port nets"
}

# Moves every load on an output port's net but the port to the input of the buffer that drives it; returns the count
proc port_buffer_alone {bterm} {
    set net [$bterm getNet]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend driver $iterm } else { lappend loads $iterm }
    }
    if {![llength $loads]} { return 0 }
    if {[llength $driver] != 1 || ![string match BUF* [[[[lindex $driver 0] getInst] getMaster] getName]]} {
        error "port_buffer_alone: [$bterm getName] is not driven by one buffer"
    }
    set input [[[[lindex $driver 0] getInst] findITerm A] getNet]
    $net setDoNotTouch 0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    return [llength $loads]
}

# Hold repair in both modes
# The func SDC holds scan_en and test_mode at 0, so the shift mode's paths from test_mode were never repaired
# (run F5: -35.7 ps at FF into core_rst_early_n). After the func repair, scan_en is set to 1 and test_mode freed
# with the shift SDC's minimum input delay, and hold is repaired again; the clocks' periods do not enter hold.
proc with_shift_mode {script} {
    global repair
    set scan_en [get_ports -quiet scan_en]
    if {![llength $scan_en]} { error "with_shift_mode: no scan_en port" }
    set freed [expr {[llength $repair(shift_free)] ? [get_ports $repair(shift_free)] : {}}]
    unset_case_analysis $scan_en
    set_case_analysis 1 $scan_en
    foreach port $freed {
        unset_case_analysis $port
        set_input_delay {*}[at_mean_arrival core_clk] -min 0 $port
    }
    set failed [catch {uplevel 1 $script} result options]
    unset_case_analysis $scan_en
    set_case_analysis 0 $scan_en
    foreach port $freed { set_case_analysis 0 $port }
    return -options $options $result
}

# Extracted parasitics, then the SDC again, then the parasitics again
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read
# (at_mean_arrival). Read before the extracted parasitics, it picked another register than sign-off does: on run
# F13's final database the flow read +11.6 ps from scan_in[19] into u_part_y0, where sign-off read -4.6 ps, and the
# ECO stage had left that path alone. The SDC is read again once the parasitics stand, and they are read again after
# it, since a load that the SDC sets is timed wrongly until then (the flow then read -3.5 ps).
proc read_extracted {spef} {
    global design
    read_spef -corner SS $spef
    read_spef -corner FF $spef
    read_sdc $design(sdc)
    set_propagated_clock [all_clocks]
    read_spef -corner SS $spef
    read_spef -corner FF $spef
}

proc repair_hold {} {
    global repair
    unset_dont_use $repair(hold_cells)
    repair_timing -hold -hold_margin $repair(hold_margin)
    with_shift_mode { repair_timing -hold -hold_margin $repair(hold_margin) }
}

# Buffers at the hardened blocks' inputs
# A block's timing view is scalar, taken at an ideal input slew, and its pins carry no slew limit, so the top drove
# them at up to 400 ps and flat timing read the block's port buffers up to 100 ps slower than the view did (run F6).
# Each data input of each block instance gets a buffer of its own beside the pin, and the short net between them
# is kept from later repair, so that the block sees a sharp edge, as its view assumes, and the long wire ends at a
# cell that repair and timing see whole.
proc buffer_block_inputs {buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        # Pins by name, since a bus bit's name is no pattern for get_pins
        set pins {}
        foreach pin [get_pins -of_objects [get_cells $name]] { dict set pins [get_full_name $pin] $pin }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$mterm getName] in {core_clk fabric_clk}} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "buffer_block_inputs: $name/[$mterm getName] has no pin shape" }
            set pin [dict get $pins $name/[$mterm getName]]
            set inserted [insert_buffer -net [$net getName] -load_pins $pin -buffer_cell $buffer \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name block_buffer_$count -net_name block_net_$count]
            [[[sta::sta_to_db_inst $inserted] findITerm Y] getNet] setDoNotTouch 1
            incr count
        }
    }
    puts "blocks: $count inputs buffered at their pins"
}

# Clock buffers at the hardened blocks' clock pins
# The tree builder hung the blocks on leaves that each drove two blocks up to 120 um apart, and the blocks' clock
# pins saw 29 to 191 ps of slew at SS (run F8), where each block's constraints give 30 ps. The edge inside the
# block then differed from the one its view and its own sign-off had timed, and flat timing missed by 4.5 ps of
# setup and 0.2 ps of hold. Once the tree is built, each block clock pin gets a buffer of its own beside it, ahead
# of timing repair, and check_block_clock_slew holds the edge after each later stage.
proc buffer_block_clocks {buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::design(blocks)} continue
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            if {[$mterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "buffer_block_clocks: $name/[$mterm getName] has no pin shape" }
            set inserted [insert_buffer -net [$net getName] -load_pins [get_pins $name/[$mterm getName]] \
                -buffer_cell $buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name block_clock_buffer_$count -net_name block_clock_net_$count]
            [[[sta::sta_to_db_inst $inserted] findITerm Y] getNet] setSigType CLOCK
            incr count
        }
    }
    puts "blocks: $count clock pins buffered"
    return $count
}
