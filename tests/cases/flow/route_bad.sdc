# constraints that the routed-layout check must refuse: a clock too fast for the partition, a port that
# does not exist, and outputs without a delay
create_clock -name core_clk -period 400 [get_ports core_clk]
set_input_delay -clock core_clk 100 [get_ports {bus_* line_grant core_rst_n scan_in* bus_parity}]
