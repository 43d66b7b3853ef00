source flow/common/open.tcl
source flow/scatter/settings.tcl

# every switching port gets a buffer of its own
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density

set scan_out_buffer BUFx2_ASAP7_75t_L
source flow/common/scan_stitch.tcl

estimate_parasitics -placement
puts [format "stage gpl: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
write_stage gpl
