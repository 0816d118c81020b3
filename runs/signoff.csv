name,figure,value
wleq_partition,bench_adapt_loop_cycles,11
wleq_partition,bench_sample_to_symbol_cycles,10
wleq_partition,bench_symbols_per_pol_cycle,4
wleq_partition,cell_area_um2,3398.48
wleq_partition,core_area_um2,8406.1
wleq_partition,die_area_um2,8820
wleq_partition,excepted_endpoints,0
wleq_partition,exceptions,2
wleq_partition,hold_slack_ns,0.006401
wleq_partition,period_ns,1.203
wleq_partition,power_mw,13.2426
wleq_partition,setup_slack_ns,0.027522
wleq_partition,synth_cells,22944
wleq_partition,timed_endpoints,9558
wleq_partition,wire_length_um,120202
wleq_slice,bench_adapt_loop_cycles,11
wleq_slice,bench_sample_to_symbol_cycles,10
wleq_slice,bench_symbols_per_pol_cycle,4
wleq_slice,cell_area_um2,7178.57
wleq_slice,core_area_um2,110762
wleq_slice,die_area_um2,112401
wleq_slice,excepted_endpoints,8562
wleq_slice,exceptions,16
wleq_slice,hold_slack_ns,0.005912
wleq_slice,max_delays_ns,13.007
wleq_slice,period_ns,1.203
wleq_slice,power_mw,120.695
wleq_slice,setup_slack_ns,0.004554
wleq_slice,synth_cells,39820
wleq_slice,timed_endpoints,31560
wleq_slice,wire_length_um,838322
