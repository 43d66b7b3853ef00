# units are ps and fF, from the cell libraries

if {[info commands at_mean_arrival] eq ""} {
  source $::env(SPE_SDC_HELPER)
}

# core_clk

create_clock -name core_clk -period 711 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# scan shift is timed in its own mode, so the scan enable is held off here
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# clock edges at the registers, the specification's clock slew limit
set_max_transition 60 -clock_path [get_clocks core_clk]

# budgets count from the mean clock arrival at this partition's registers
set outside [at_mean_arrival core_clk]

# bus, grant, reset and scan inputs from top registers over up to 300 um of buffered wire
set inputs [get_ports {core_rst_n bus_* line_grant scan_in*}]
set_input_delay {*}$outside -max 380 $inputs
set_input_delay {*}$outside -min 30 $inputs

# credits, lines, events and scan outputs to registers in the strips beside this partition
set outputs [get_ports {credit_return line_req line_valid line_addr* line_data* line_strb* stat_* scan_out*}]
set_output_delay {*}$outside -max 320 $outputs
set_output_delay {*}$outside -min 0 $outputs
