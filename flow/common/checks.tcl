# Stage checks that stop the flow

# Macros inside the core, on the manufacturing grid and clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lappend macros [list $name $box]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name at ($x, $y) is off the manufacturing grid of $grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            lassign $first name_a box_a
            lassign $second name_b box_b
            if {[string compare $name_a $name_b] >= 0} continue
            if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
                [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
                lappend faults "$name_a overlaps $name_b"
            }
        }
    }
    foreach fault $faults { puts "ERROR macro: $fault" }
    if {[llength $faults]} { error "[llength $faults] illegal macros" }
    puts "macros: [llength $macros] legal"
}

# Every supply pin on a supply net of its own kind
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$faults < 20} { puts "ERROR supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
                incr faults
            }
        }
    }
    if {$faults} { error "$faults supply pins unconnected" }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName]
        }
    }
    puts "supplies: every supply pin connected"
}

# No unconstrained endpoint, no clockless register, no missing port delay
proc check_constrained {} {
    if {![check_setup -verbose]} { error "check_setup found unconstrained or unclocked paths" }
    puts "constraints: check_setup clean"
}

# Every register's clock pin within reach of the driver of its clock net
# A clock net whose driver sits far from its sinks has no tree of its own there, and its slew goes with the
# wire: a leaf of the fabric tree that served two channels 100 um apart reached 305 ps (run F3).
proc clock_reach_faults {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set faults {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set worst 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|ICG|fakeram)} [[[$iterm getInst] getMaster] getName]]} continue
            incr sinks
            lassign [[$iterm getInst] getLocation] sx sy
            set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
            if {$distance > $worst} { set worst $distance }
        }
        if {$worst > $reach} {
            lappend faults [list [$net getName] [[$driver getInst] getName] $sinks $worst]
        }
    }
    return $faults
}

proc check_clock_reach {reach} {
    set faults [clock_reach_faults $reach]
    foreach fault [lrange $faults 0 19] {
        lassign $fault net driver sinks worst
        puts [format "ERROR clock: %s from %s has %d sinks, the farthest %.1f um away" $net $driver $sinks $worst]
    }
    if {[llength $faults]} { error "[llength $faults] clock nets with sinks beyond $reach um of their driver" }
    puts "clocks: every sink within $reach um of its driver"
}

# Every port but the clocks on a net of its own with one buffer, which drives an output alone
# An output net that also fed logic inside kept that logic from repair (runs F6 and F7: 424.7 ps of slew at SS on an
# inverter behind scan_out[36]).
proc check_port_buffers {} {
    set block [ord::get_db_block]
    set faults {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in {core_clk fabric_clk}} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            lappend faults "[$bterm getName] ([llength $iterms] cell pins)"
        }
    }
    foreach fault [lrange $faults 0 19] { puts "ERROR port: $fault" }
    if {[llength $faults]} { error "[llength $faults] port nets with other cells than one buffer" }
    puts "ports: each on one buffer"
}

# Each hardened block's clock pin driven by a buffer of its own, with an edge no slower than the block's constraints
# assume (set_input_transition on its clock port), at every loaded corner. Neither the block's timing view, which
# is scalar, nor sign-off's clock slew check, which judges register clock pins, sees this edge (run F8: 191 ps).
proc check_block_clock_slew {limit} {
    set block [ord::get_db_block]
    set faults {}
    set worst 0
    set pins 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::design(blocks)} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set name [$inst getName]/[[$iterm getMTerm] getName]
            incr pins
            set loads [llength [$net getBTerms]]
            foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || $loads != 1} {
                lappend faults "$name is not driven alone by a buffer ($loads loads)"
                continue
            }
            set pin [get_pins $name]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $worst} { set worst $slew }
            if {$slew > $limit} { lappend faults [format "%s at %.1f ps" $name $slew] }
        }
    }
    foreach fault [lrange $faults 0 19] { puts "ERROR block clock: $fault" }
    if {!$pins} { error "block clocks: no clock pin of a block ($::design(blocks)) found" }
    if {[llength $faults]} { error "[llength $faults] block clock pins over $limit ps or shared" }
    puts [format "block clocks: %d pins, each on a buffer of its own, worst slew %.1f ps (limit %s)" $pins $worst $limit]
}

# Every register clock pin within a slew limit at the slowest loaded corner, on the extracted parasitics
# Sign-off judges clock slew at TT (60 ps); the flow loads SS and FF, where SS reads about 1.2 times TT (run F9:
# 101.8 ps at SS for 85.7 ps at TT at u_core_regs.u_request_sync.stable, on a leaf that spanned two sinks 78 and 62 um
# away on either side). The SRAM's clock pin counts as a register here.
proc check_clock_slew {limit} {
    set faults {}
    set worst 0
    set pins 0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr pins
        if {$slew > $worst} { set worst $slew }
        if {$slew > $limit} { lappend faults [format "%s at %.1f ps" [get_full_name $pin] $slew] }
    }
    if {!$pins} { error "clock slew: no register clock pin found" }
    foreach fault [lrange $faults 0 19] { puts "ERROR clock slew: $fault" }
    if {[llength $faults]} { error "[llength $faults] register clock pins over $limit ps" }
    puts [format "clock slew: %d register clock pins, worst %.1f ps (limit %s)" $pins $worst $limit]
}
