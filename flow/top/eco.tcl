# hold is repaired at the typical corner too, which sign-off also times
set corners {slow typical fast}
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/top/backend_settings.tcl
source flow/common/drc_markers.tcl
source flow/common/port_hold.tcl
source flow/common/hold_trim.tcl
source flow/common/macro_clocks.tcl
source flow/top/clock_trunk.tcl
source flow/common/clock_sizing.tcl
source flow/top/clock_repair.tcl

# the last misses are repaired on extracted parasitics, and the touched nets routed again
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(SPE_KIT)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
budgets_follow_parasitics [list extract_parasitics -ext_model_file $rules -for_timing]

# one reference register serves every corner here, while sign-off takes the one nearest each corner's mean,
# so the port budgets widen by the most it stands before or after one
set offsets [dict values [reference_offsets core_clk]]
set ::port_reference_early [expr {max(0.0, -[tcl::mathfunc::min {*}$offsets])}]
set ::port_reference_late [expr {max(0.0, [tcl::mathfunc::max {*}$offsets])}]
puts [format "eco: the reference register stands up to %.1f ps before and %.1f ps after a corner's mean" \
  $::port_reference_early $::port_reference_late]
budgets_follow_parasitics [list extract_parasitics -ext_model_file $rules -for_timing]

# Clock nets that extraction reads over their aims take one more round of the tree's repair on the routed
# wires, since the global route's estimates read a gate's leaf feed 25 ps under extraction. New and moved
# clock cells are legalized and their nets routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_roots [lmap port {core_clk hclk} {[$block findBTerm $port] getNet}]
global_route -start_incremental
unset_dont_use [concat [lrange $clock_gate_cells 1 end] $clock_buffers]
lassign [repair_clock_slew $clock_roots {48 50 54} $clock_reach $clock_gate_cells $clock_strong_buffer 1 {}] \
  sized moved copied driven repeated
set_dont_use [concat [lrange $clock_gate_cells 1 end] $clock_buffers]
puts "eco: $sized clock cells sized up, $moved moved, $copied copied, $driven gates given a driver and $repeated far groups of loads a buffer"
# a buffer at the largest size whose loads are still slow shares them with a copy of itself
set clock_nets {}
foreach root $clock_roots {
  lappend clock_nets {*}[clock_nets_below $root]
}
puts "eco: [llength [split_slow_clock_nets $clock_nets 54 clock_split]] clock nets split"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/clock_drc.rpt -verbose 1
if {[drc_markers $out/clock_drc.rpt] > 0} {
  route_mend
}
extract_parasitics -ext_model_file $rules -for_timing
budgets_follow_parasitics [list extract_parasitics -ext_model_file $rules -for_timing]

# a split moves the feed's wire too, so the nets are read again on the new wires, twice at most
for {set round 0} {$round < 2} {incr round} {
  set clock_nets {}
  foreach root $clock_roots {
    lappend clock_nets {*}[clock_nets_below $root]
  }
  global_route -start_incremental
  set split [llength [split_slow_clock_nets $clock_nets 54 clock_split]]
  puts "eco: $split clock nets split in round $round on the new wires"
  if {!$split} {
    global_route -end_incremental
    break
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out/clock_drc.rpt -verbose 1
  if {[drc_markers $out/clock_drc.rpt] > 0} {
    route_mend
  }
  extract_parasitics -ext_model_file $rules -for_timing
  budgets_follow_parasitics [list extract_parasitics -ext_model_file $rules -for_timing]
}

# hold buffers that no corner needs
set unneeded [unneeded_hold_buffers $routed_hold_margin]
if {[llength $unneeded]} {
  # remove_buffers with no instances strips every buffer, the clock tree too
  set cells [get_cells $unneeded]
  if {[llength $cells] != [llength $unneeded]} {
    error "hold trim: [llength $cells] of [llength $unneeded] buffers found"
  }
  global_route -start_incremental
  remove_buffers {*}$cells
  global_route -end_incremental
  detailed_route -output_drc $out/trim_drc.rpt -verbose 1
  if {[drc_markers $out/trim_drc.rpt] > 0} {
    route_mend
  }
  extract_parasitics -ext_model_file $rules -for_timing
  budgets_follow_parasitics [list extract_parasitics -ext_model_file $rules -for_timing]
}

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
