# hold is repaired at the typical corner too, which sign-off also times
set corners {slow typical fast}
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/top/backend_settings.tcl
source flow/common/timing_report.tcl
source flow/common/port_hold.tcl
source flow/top/regroup.tcl
source flow/common/macro_clocks.tcl
source flow/top/clock_trunk.tcl
source flow/top/clock_repair.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# estimates from here on follow the extraction rules from which the routed figures come, not the platform's
# per-layer values, which priced the trunk's non-default-rule wires 45% slow at this stage
estimates_from_extraction_rules $::env(SPE_KIT)/rcx_patterns.rules

# overflow stops the stage here
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
budgets_follow_parasitics {estimate_parasitics -global_routing}
report_corners grt_before_repair

global_route -start_incremental
# Clock nets that the routes took over the aims take one round of the tree's repair, on the routes'
# parasitics from before the incremental routing, since estimates within it did not show them. A leaf
# feed that these read under 50 ps came to 64.5 ps at SS in extraction, so the aims stand that far below
# the limit.
set routed_clock_slew_aims {44 46 52}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_roots [lmap port {core_clk hclk} {[$block findBTerm $port] getNet}]
unset_dont_use [concat [lrange $clock_gate_cells 1 end] $clock_buffers]
lassign [repair_clock_slew $clock_roots $routed_clock_slew_aims $clock_reach $clock_gate_cells $clock_strong_buffer 1 {}] \
  sized moved copied driven repeated
set_dont_use [concat [lrange $clock_gate_cells 1 end] $clock_buffers]
puts "grt: for slews of [join $routed_clock_slew_aims {, }] ps, $sized clock cells sized up, $moved tree buffers moved towards their feed, $copied copied, $driven gates given a driver and $repeated far groups of loads a buffer"
repair_design -slew_margin 10
placed_setup_repair
repair_timing -hold -hold_margin $hold_margin
# the scan enable and test mode switch in the shift mode, so their trees' slews are repaired with them free
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "grt: [regroup_repair_cells] clock and repair cells with the fence where they stand"
detailed_placement
estimate_parasitics -global_routing
budgets_follow_parasitics {estimate_parasitics -global_routing}
pad_input_hold $port_hold_margin $hold_buffer
global_route -end_incremental -guide_file $out/route.guide -congestion_report_file $out/congestion_repaired.rpt
check_placement

set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules after global routing"
}

estimate_parasitics -global_routing
report_clock_slew $clock_roots [lindex $routed_clock_slew_aims 1] {estimate_parasitics -global_routing}
report_corners grt
write_stage grt
