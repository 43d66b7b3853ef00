set corners {slow}
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/scatter/settings.tcl
source flow/scatter/backend_settings.tcl
source flow/common/drc_markers.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# markers the router left are mended once; what remains stops the stage
set markers [drc_markers $out/route_drc.rpt]
if {$markers > 0} {
  route_mend
  set markers [drc_markers $out/route_drc.rpt]
}
if {$markers > 0} {
  error "$markers router DRC violations remain"
}
puts "stage drt: $markers router DRC violations"
write_stage drt
