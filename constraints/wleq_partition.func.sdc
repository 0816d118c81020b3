# wleq_partition, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1203 [get_ports core_clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable is held low in functional mode, so the scan muxes are not timed here.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drivers and loads
# The timing views are written without drivers, because write_timing_model counts the clock port's driver into every
# arc. They take every input at a 30 ps edge instead, since they are scalar: the top drives each partition input,
# the clock among them, through a buffer of its own beside the pin (31.5 ps at SS into tap_data[31] of u_part_x0 in
# run F8, where an ideal edge had read the port buffer 11 ps fast), and its flow holds the clock pins to 30 ps.
# Sign-off wants a driving cell on every input, the clock's too (run F9 failed its sdc check without one on core_clk).
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} else {
    set_input_transition 30 [all_inputs]
}
set_load 5 [all_outputs]

# Every input and output is registered next to its pin, so the top keeps about 55% of the period.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk scan_en}} { lappend data_inputs $port }
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 650 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
