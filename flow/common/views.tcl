source flow/common/open.tcl

# one corner a session, so that each view keeps its own clock-to-output
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "stage views: $corner"
