# Procedures and settings of the ECO sessions

# Setup margin of the ECO's repair, in ps
set eco_setup_margin 5
# Margin of the ECO's driver upsizing, a fraction of each slew and capacitance limit: the upsized driver's nets are
# routed again, and their new wires read differently
set eco_electrical_margin 0.1

# Fill in both implants, and supplies for every new cell
proc fill_level {} {
    set fillers {}
    foreach vt {R L} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$vt }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
}

# Timing and electrical figures, one line a run, and the paths behind them

proc eco_report {out label} {
    report_checks -path_delay max -corner SS -group_path_count 5 -digits 1 > $out/reports/eco_${label}_setup.txt
    report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $out/reports/eco_${label}_hold.txt
    report_check_types -max_slew -max_capacitance -violators > $out/reports/eco_${label}_electrical.txt
    set figures [dict create \
        wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        setup_endpoints [sta::endpoint_violation_count max] \
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        hold_endpoints [sta::endpoint_violation_count min] \
        slew_pins [sta::max_slew_violation_count] \
        cap_pins [sta::max_capacitance_violation_count]]
    # Hold in shift mode, as the repair sees it
    with_shift_mode {
        report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $out/reports/eco_${label}_hold_shift.txt
        dict set figures hold_shift [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
    set summary [open $out/reports/eco_summary.txt a]
    puts $summary "$label $figures"
    close $summary
    return $figures
}

# Pins within a fraction of their slew or capacitance limit, or over it, as the timer reads them now: the worst
# thousand of each kind, of which the last must be under the mark, or the list could be short of some
proc electrical_violators {file margin} {
    report_check_types -max_slew -max_capacitance -max_count 1000 -no_line_splits > $file
    set pins {}
    set tightest {}
    foreach {kind pin limit value} [electrical_report_rows $file] {
        if {$value > $limit * (1 - $margin)} { dict set pins $pin 1 }
        dict set tightest $kind [list $limit $value]
        dict incr rows $kind
    }
    dict for {kind row} $tightest {
        lassign $row limit value
        if {[dict get $rows $kind] == 1000 && $value > $limit * (1 - $margin)} {
            error "electrical_violators: over 1000 $kind pins within [expr {100 * $margin}]% of their limit"
        }
    }
    return [dict keys $pins]
}

# The rows of a slew and capacitance check report: kind, pin, limit and value of each, every line parsed or refused
proc electrical_report_rows {file} {
    set rows {}
    set kind ""
    set report [open $file]
    set lines [split [read $report] \n]
    close $report
    foreach line $lines {
        set line [string trim $line]
        if {$line in {{max slew} {max capacitance}}} {
            set kind [lindex $line 1]
            continue
        }
        if {$line eq "" || [regexp {^Pin\s+Limit\s} $line] || [regexp {^-+$} $line]} continue
        if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \((VIOLATED|MET)\)$} $line -> pin \
                limit value slack]} {
            error "electrical_report_rows: unparsed line in $file: $line"
        }
        lappend rows $kind $pin $limit $value
    }
    return $rows
}

# The cell that drives a pin's net, or "" for a port or a hardened block
proc net_driver {block pin} {
    set pin [string map {\\ {}} $pin]
    set slash [string last / $pin]
    if {$slash < 0} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} { error "net_driver: no port $pin" }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "net_driver: no instance for $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} { error "net_driver: no pin $pin" }
        set net [$iterm getNet]
    }
    if {$net eq "NULL"} { error "net_driver: $pin has no net" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [expr {[[$inst getMaster] isBlock] ? "" : $inst}]
        }
    }
    return ""
}

# The next larger cell of the same function, Vt and library, off the dont_use list, or "" if there is none.
# Candidates are the cells of the same name stem (BUFx2 and BUFx4f) that the timer finds equivalent.
proc next_size {master} {
    global synth
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> stem vt]} { return "" }
    set cell [lindex [get_lib_cells */$master] 0]
    set library [get_name [$cell liberty_library]]
    set area [get_property $cell area]
    set best ""
    set best_area 0
    foreach candidate [get_lib_cells $library/${stem}x*_ASAP7_75t_$vt] {
        set name [get_name $candidate]
        if {![sta::equiv_cells $cell $candidate]} continue
        if {[llength [lsearch -all -inline [lmap pattern $synth(dont_use) { string match $pattern $name }] 1]]} continue
        set candidate_area [get_property $candidate area]
        if {$candidate_area > $area && ($best eq "" || $candidate_area < $best_area)} {
            set best $name
            set best_area $candidate_area
        }
    }
    return $best
}

# Drivers of the pins still over a limit after repair_design
# repair_design judges a net on its own estimate of the wire, which can read within a limit that the extracted wire
# is over: trial E2's three rounds each left a BUFx2 driving a repeater 58 um away at 346.1 ps of slew against
# 320 ps at SS, and sign-off failed it. The driver of each net with a pin still over its slew or capacitance limit
# on the extracted parasitics is upsized one step a pass, within its Vt, until no pin is over or no driver can grow.
# Returns the number of cells resized; a pin that is left over its limit is named, for the round's report to count.
proc upsize_electrical {out round} {
    global eco_electrical_margin
    set block [ord::get_db_block]
    set resized 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        set pins [electrical_violators $out/reports/eco_upsize_${round}_$pass.txt $eco_electrical_margin]
        if {![llength $pins]} break
        set grown 0
        set done {}
        foreach pin $pins {
            set driver [net_driver $block $pin]
            if {$driver eq ""} {
                puts "eco upsize: $pin over its limit, driven by a port or a block"
                continue
            }
            set name [$driver getName]
            if {[dict exists $done $name]} continue
            dict set done $name 1
            # The clock trees are balanced: their cells stay as built
            if {[lsearch -exact [lmap iterm [$driver getITerms] { expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} }] 1] >= 0} {
                puts "eco upsize: $pin over its limit, driver $name is on a clock net"
                continue
            }
            set master [[$driver getMaster] getName]
            set bigger [next_size $master]
            if {$bigger eq ""} {
                puts "eco upsize: $pin over its limit, driver $name ($master) has no larger size"
                continue
            }
            if {![replace_cell [sta::find_instance $name] $bigger]} { error "eco upsize: $name did not take $bigger" }
            puts "eco upsize: pass $pass, $pin over its limit, driver $name $master -> $bigger"
            incr grown
        }
        incr resized $grown
        if {!$grown} break
    }
    return $resized
}
