# wleq_slice

set design(top) wleq_slice
set design(sdc) constraints/wleq_slice.func.sdc
set design(blocks) wleq_partition
set synth(blackboxes) wleq_partition

# Outline from the partition's size: two rows of four around the spine, channels between columns, end strips
set floorplan(core_margin) 1.08
set floorplan(spine) 60.0
set floorplan(channel) 10.0
set floorplan(end_strip) 20.0
set floorplan(macro_halo) 1.08
set floorplan(macro_pin_pitch) 0.048

# The top routes up to M7, the only layer over the partitions
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(top_layer) M7

# Scan: twelve core chains and one fabric chain of the top's own flops
set scan(chains) {core_clk {32 33 34 35 36 37 38 39 40 41 42 43} fabric_clk {44}}

# Extracted wire capacitance on M4 and M6 above the kit's estimate, fitted over every routed net of run F3
# by scripts/fit_wire_rc.py; the other layers keep the kit's values, which read higher than extraction
set route(layer_rc) {M4 {2.03083e-02 0.1972} M6 {1.18619e-02 0.2096}}
set route(signal_rc) {3.23151e-02 0.1784}

# Hold at the top's ports and scan inputs read up to 4.8 ps worse after extraction than at global route (run F3)
set repair(hold_margin) 10
# test_mode selects the reset bypass, and switches in shift mode
set repair(shift_free) test_mode

# Placement
set place(density) 0.70
# First registers of the east and west buses beside their pins
set place(pin_registers) {win_* sym_* err_*}
set place(pins_after_scan) 1
# A buffer of its own at each partition data input (flow/common/open.tcl, buffer_block_inputs), for a sharp edge at
# the pins where the partition's scalar view assumes one. Flat setup missed by 20.6 ps without it (run F7); trial
# B1 took it to global route with no overflow, +0.1 ps of setup and no partition input over 50 ps of slew.
set place(block_input_buffer) BUFx2_ASAP7_75t_R

# Clock tree reach: a leaf of run F9 served two registers 78 and 62 um away on either side of its buffer and gave
# one of them 85.7 ps of slew at TT (sign-off's limit is 60). At 60 um, two leaf nets of F9's tree get split.
set cts(reach) 60

# Clock tree: a buffer beside each partition's clock pin once the tree is built, and the edge there held to the
# partition's constraints (set_input_transition 30 on core_clk) after the tree and at the final stage
set cts(block_clock_buffer) BUFx8_ASAP7_75t_L
set check(block_clock_slew) 30

# Floorplan and scan targets held by scripts/check_floorplan.tcl
set check(pin_edges) {win_* west sym_* east err_* east * south}
set check(partition_orient) {north R0 south MX}
set check(max_channel) 12.0
set check(top_layer) M7
