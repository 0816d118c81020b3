# Settings shared by both levels

# Synthesis
set synth(period) 1203
set synth(flop_vt) LVT
set synth(abc_driver) BUFx2_ASAP7_75t_L
set synth(abc_load) 3.898
set synth(tiehi) {TIEHIx1_ASAP7_75t_R H}
set synth(tielo) {TIELOx1_ASAP7_75t_R L}
set synth(buffer) {BUFx2_ASAP7_75t_R A Y}
# DFFHQx4 and DFFLQx4 have no scan twin, so flops must map to the DFFHQN family that the scan swap handles.
# The design has no falling-edge flop, so the DFFLQN family is left out too.
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*}
set synth(blackboxes) {}

# Placement grid
set floorplan(site) asap7sc7p5t
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25

# Supply pins of every cell and macro
set pdn(power_pins) {^VDD$}
set pdn(ground_pins) {^VSS$}

# Routing layers and RC estimates
set route(signal_layers) M2-M6
set route(clock_layers) M4-M6
set route(clock_rc_layer) M5
set route(top_layer) M6
set route(adjustment) 0.25

# Fill, RVT
set route(fillers) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Clock tree: farthest register clock pin from the driver of its net, in um
set cts(reach) 80
# Register clock pin slew at SS on the final parasitics, for sign-off's 60 ps at TT (flow/common/checks.tcl)
set check(clock_slew) 70

# Legalization reach in um, x and y
set place(max_displacement) {100 100}

# Repair
set repair(slew_margin) 20
set repair(cap_margin) 20
# Hold margin over the SDC's 8 ps uncertainty, since flat timing reads hold inside a block a few ps worse
set repair(hold_margin) 5
# Delay cells that hold repair alone may use, taken off the dont_use list for that step
# The dont_use list bars every xp cell, which leaves hold repair only BUFx2 at about 13 ps a cell at FF. The kit's
# HB delay cells give up to 38 ps for 1.4 times the area, and the port and SRAM paths need 30 to 60 ps each.
# Ports that the func SDC holds at 0 and the shift mode frees, for hold repair in shift mode (flow/common/open.tcl)
set repair(shift_free) {}
set repair(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
