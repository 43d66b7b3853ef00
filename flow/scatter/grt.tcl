# hold is repaired at the typical corner too, which sign-off also times
set corners {slow typical fast}
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/scatter/settings.tcl
source flow/scatter/backend_settings.tcl
source flow/common/timing_report.tcl
source flow/common/port_hold.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# overflow stops the stage here
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
budgets_follow_parasitics {estimate_parasitics -global_routing}
report_corners grt_before_repair

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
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
report_corners grt
write_stage grt
