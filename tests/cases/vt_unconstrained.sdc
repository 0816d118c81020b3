# Clock alone, no port delays: the outputs and the input registers are unconstrained, so the CI check must fail
create_clock -name core_clk -period 1203 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
