source flow/common/open.tcl
source flow/top/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_x 0
set north_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spe_scatter"} continue
  set east_x [expr {max($east_x, [[$inst getBBox] xMax] / double($dbu) + $channel)}]
  set north_y [expr {max($north_y, [[$inst getBBox] yMax] / double($dbu))}]
}

# a tie cell next to each constant load, then a buffer on every switching port
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -outputs
source flow/top/regroup.tcl
puts "gpl: [regroup_ties] tie cells with their loads, [regroup_port_buffers] port buffers with the region under their pin"

global_placement -timing_driven -routability_driven -density $place_density

set scan_out_buffer BUFx2_ASAP7_75t_L
source flow/top/scan_stitch.tcl

estimate_parasitics -placement
puts [format "stage gpl: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
write_stage gpl
