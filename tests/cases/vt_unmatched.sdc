# The partition's own constraints and one port that does not exist: reading it must stop the flow
source constraints/wleq_partition.func.sdc
set_input_delay -clock core_clk -max 650 [get_ports win_sample]
