# times in ps, loads in fF

# sign-off reads its helper ahead of this file; elsewhere the make include names it
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SPE_SDC_HELPER)
}

# clocks
create_clock -name core_clk -period 711 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name hclk -period 1250 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# functional mode
# scan shift and the reset bypass are off while the engine runs; the shift mode times them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the template banks have a typical view only, so they take twice the margin of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# clock edges at the registers, the specification's clock slew limit
set_max_transition 60 -clock_path [get_clocks {core_clk hclk}]

set core [at_mean_arrival core_clk]
# The layout flow times every corner in one session from one reference register, where sign-off takes
# the one nearest each corner's own mean; the flow widens the core clock's port budgets by the most that
# its register stands before (reference_early) or after (reference_late) that, in ps. Both are zero here.
set reference_early [expr {[info exists ::port_reference_early] ? $::port_reference_early : 0}]
set reference_late [expr {[info exists ::port_reference_late] ? $::port_reference_late : 0}]
set fabric [at_mean_arrival hclk]

# link ingress
set link_inputs [get_ports {link_valid link_last link_data[*]}]
set_input_delay {*}$core -max [expr {320 + $reference_early}] $link_inputs
set_input_delay {*}$core -min [expr {-$reference_late}] $link_inputs
set_output_delay {*}$core -max [expr {320 + $reference_late}] [get_ports link_ready]
set_output_delay {*}$core -min [expr {-$reference_early}] [get_ports link_ready]

# axi4 write master
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
    m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set_input_delay {*}$core -max [expr {355 + $reference_early}] $axi_inputs
set_input_delay {*}$core -min [expr {-$reference_late}] $axi_inputs
set_output_delay {*}$core -max [expr {355 + $reference_late}] $axi_outputs
set_output_delay {*}$core -min [expr {-$reference_early}] $axi_outputs

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 500 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 500 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains carry nothing while scan_en is low, so they get only a token budget in func; the shift mode times them
# chain 37 is the top's own on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 37} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 10 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 10 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 10 [get_ports {scan_in[37]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$fabric -max 10 [get_ports {scan_out[37]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[37]}]

# clock crossings
# the template entry and the status words cross under a request and acknowledge with two-flop
# synchronizers, so only the path delay is bounded, to one functional period of the capturing clock
set_max_delay 711 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# asynchronous resets
# in this mode a reset pin reaches only its synchronizer's first stage and, for core_rst_n, the AXI4 valids
# below; the bypass that test_mode opens to every flop is not cut by the case analysis, and the tester holds
# it static, so the pins are bounded at two core clock periods
set_max_delay 1422 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# core_rst_n is the AXI4 ARESETn and gates m_axi_awvalid and m_axi_wvalid low across the die from the
# southwest corner, about 1,100 um of buffered wire that took 1,077 ps at SS. The bound is three core clock
# periods, from which the timer takes the AXI4 output budget with its reference offset, so the path has
# 1778 ps on the die.
set_max_delay [expr {2133 + $reference_late}] -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_ports {m_axi_awvalid m_axi_wvalid}]
# no edge of either clock is related to a reset pin
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
