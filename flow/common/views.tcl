# behind a built tree the port budgets count from its mean arrival
set ::clock_tree_built [expr {$::env(SPE_STAGE) ni {floorplan scan gpl dpl}}]
source flow/common/open.tcl

# one corner a session, so that each view keeps its own clock-to-output
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
set parasitics [file rootname $::env(SPE_IN)].spef
if {[file exists $parasitics]} {
  set reload [list read_spef $parasitics]
} else {
  set reload {estimate_parasitics -placement}
}
# the port budgets count from the register nearest the mean arrival on these wires
{*}$reload
budgets_follow_parasitics $reload
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "stage views: $corner"
