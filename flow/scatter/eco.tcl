# hold is repaired at the typical corner too, which sign-off also times
set corners {slow typical fast}
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/scatter/settings.tcl
source flow/scatter/backend_settings.tcl
source flow/common/drc_markers.tcl

# the last misses are repaired on extracted parasitics, and the touched nets routed again
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(SPE_KIT)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
budgets_follow_parasitics [list extract_parasitics -ext_model_file $rules -for_timing]
routed_timing_repair $rules $routed_hold_margin $routed_setup_margin

filler_placement $filler_cells
global_connect
check_placement

set markers [drc_markers $out/route_drc.rpt]
if {$markers > 0} {
  error "$markers router DRC violations after the repair"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

extract_parasitics -ext_model_file $rules -for_timing
foreach corner $corners {
  puts [format "stage eco: %s setup %.1f ps hold %.1f ps" $corner [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
write_stage eco
