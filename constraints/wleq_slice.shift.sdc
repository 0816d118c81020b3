# wleq_slice, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Both clocks at the tester rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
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

# Shift mode holds scan enable high, so only the scan paths into the flops are timed.
set_case_analysis 1 [get_ports scan_en]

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

# Tester ports at half the period, each on the clock of the logic behind it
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
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set core_inputs [concat [get_ports {win_* err_* test_mode core_rst_n}] $core_scan_in]
set core_outputs [concat [get_ports sym_*] $core_scan_out]
set fabric_inputs [concat [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready fabric_rst_n}] $fabric_scan_in]
set fabric_outputs [concat [get_ports {hrdata[*] hreadyout hresp}] $fabric_scan_out]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Clock domain crossings
# The clocks stay asynchronous in shift mode. Crossings are bounded to one period instead of being cut, and hold is
# not checked, because no scan chain crosses between the domains.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Reset pins
# The resets stay asynchronous to both clocks through the reset synchronizers, so they keep a bound and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
