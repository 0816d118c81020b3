# wleq_partition floorplan: SRAM on the east edge, signal pins on the south (spine) edge

proc make_floorplan {} {
    global floorplan platform
    set width $floorplan(width)
    set height $floorplan(height)
    set margin $floorplan(core_margin)
    initialize_floorplan -site $floorplan(site) \
        -die_area [list 0 0 $width $height] \
        -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
    source $platform(tracks)

    # SRAM flush with the core's east and north edges, R0 so that its pins face the logic to the west.
    # North keeps the south edge, where every signal pin is, clear of it.
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set macro_width [expr {[$master getWidth] / double($dbu)}]
        set macro_height [expr {[$master getHeight] / double($dbu)}]
        set x [expr {[$core xMax] / double($dbu) - $macro_width}]
        # place_macro puts the SRAM's M4 pins on track, so y is taken down to the track pitch first to stay inside.
        set y [expr {floor(([$core yMax] / double($dbu) - $macro_height) / $floorplan(macro_pin_pitch)) * $floorplan(macro_pin_pitch)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        puts "macro [$inst getName] at $x $y R0"
    }

    # Rows end a halo away from the SRAM, and taps bound every row
    tapcell -distance $floorplan(tap_distance) \
        -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
        -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
}

# Signal pins on the south edge, west of the SRAM; core_clk in the middle of that edge
proc place_level_pins {args} {
    global floorplan
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width $floorplan(width)
    set sram_x $width
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set sram_x [expr {[[$inst getBBox] xMin] / double($dbu)}] }
    }
    set clock_x [expr {round($width / 2.0 / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.240} -force_to_die_boundary
    place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks \
        -exclude left:* -exclude right:* -exclude top:* -exclude bottom:[expr {int($sram_x) - 2}]-$width {*}$args
}
