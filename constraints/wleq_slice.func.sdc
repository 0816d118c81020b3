# wleq_slice, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1203 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 36 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]
# The partitions' timing views hold no on-chip variation inside the block: write_timing_model takes the setup and hold
# arcs at nominal delay, while the top's derates reach only the views' clock-to-output arcs. At SS, 5% of a
# partition input's internal data path and clock latency, what a view leaves out, is up to 25 ps for setup behind
# the tap inputs (32 ps behind win_valid, whose top path has slack to spare) and 22 ps for hold (run F8: tap_data[31]
# of u_part_x0 read 11.8 ps worse flat than through its view). Run F10 missed flat setup by 1.4 ps with 25 ps, into
# tap_data[182] of u_part_x2 behind a hold cell: 21.8 ps of variation on its 250 ps path and 186 ps of capture
# latency, and 4 ps more from its 33 ps input edge against the views' 30 ps, so setup takes 30 ps. Those margins
# stand on the partitions' clock pins, where the views' checks take their clock; flat timing judges every path
# without them.
set_clock_uncertainty -setup 66 [get_pins u_part_*/core_clk]
set_clock_uncertainty -hold 30 [get_pins u_part_*/core_clk]

# Scan and test inputs are held low in functional mode, so the scan muxes and reset bypasses are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# A view's clock-to-output arc takes the top's wire as a lumped load at the pin, so a partition output reads later
# through the view than flat. Run F10 at FF: grad_data[295] of u_part_x2 at 171.3 ps from the clock pin through the
# view and 159.9 ps flat, 2.6 ps of it from the views' 30 ps clock edge against the 16 ps that the top gives at FF;
# flat hold missed by 4.8 ps where the top's sign-off read +5.9 ps. The views' early arcs take 12% in place of 5%
# (159 ps on that arc). Flat timing has no view and so no such derate.
set_timing_derate -early 0.88 -cell_delay [get_cells u_part_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Sample window, west edge
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 480 [get_ports win_*]
set_input_delay {*}$core -min 0 [get_ports win_*]

# Error return, east edge
set_input_delay {*}$core -max 600 [get_ports err_*]
set_input_delay {*}$core -min 0 [get_ports err_*]

# Symbols, east edge
set_output_delay {*}$core -max 480 [get_ports sym_*]
set_output_delay {*}$core -min 0 [get_ports sym_*]

# AHB-Lite, south edge
set fabric [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, which carry functional paths only from the last flop of each chain
# Chains 0 to 43 are on core_clk (32 in the partitions, twelve in the top), chain 44 on fabric_clk
set fabric_chain 44
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 45} {incr chain} {
    if {$chain == $fabric_chain} continue
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay {*}$core -max 600 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 600 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 600 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 600 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# Clock domain crossings
# The two clocks are asynchronous. Every crossing ends in a synchronizer or a bundle register that a synchronized
# handshake qualifies, so its delay is bounded to one core period instead of being cut, and hold is not checked.
set_max_delay 1203 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1203 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The request bundle is loaded no later than the request rises, and the core acts two core edges after its
# synchronizer first samples the request. So the bundle has at least two core periods; we allow one and a half,
# which leaves 600 ps for the difference between the two clocks' insertion delays.
set_max_delay 1804 -ignore_clock_latency -from [get_cells {u_ahb_slave.bundle_*}] -to [get_clocks core_clk]

# Reset pins
# core_rst_n and fabric_rst_n are asynchronous and reach only their reset synchronizers, so they get the same bound.
# Each synchronizer's output passes further registers before any logic or clock-gate enable uses it, so every register
# of a domain enters reset on one timed edge. The fabric side is in reset from the 3rd fabric edge after fabric_rst_n
# falls to the 4th after it rises. It sends a write's data, loaded at the end of the first data-phase cycle, only if
# the pin sampled one edge later showed no reset, so the data that a master clears in reset is never written.
# The zero input delay on each only gives it a clock for check_setup: the bound is what times it.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
set_max_delay 1203 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
