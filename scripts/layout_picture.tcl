# Layout picture of a placed level: openroad -gui -no_init -exit scripts/layout_picture.tcl, with LEVEL, ODB, PNG, WIDTH and CELLS set
read_db $::env(ODB)

# Cells alone for a partition, the grid and macros for the top
if {$::env(CELLS)} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
}

set box [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
              [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
save_image -area $area -width $::env(WIDTH) $::env(PNG)
