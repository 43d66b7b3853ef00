set corners {slow typical fast}
source flow/common/open.tcl
source flow/top/backend_settings.tcl
source flow/common/macro_clocks.tcl
source flow/common/scan_restitch.tcl
source flow/common/timing_report.tcl
source flow/top/clock_trunk.tcl
source flow/top/regroup.tcl
source flow/top/clock_repair.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $trunk_layers
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing

# Clock gates whose enable comes from an input port (the AXI4 readies, link_valid) stand a tree level or
# more ahead of their registers, and that much comes off the port's budget. They take a stronger cell,
# which drives their registers through fewer levels.
set port_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach start [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only] {
    if {[$start is_top_level_port] && ![regexp {^(core_clk|hclk|scan_en|test_mode|ahb_)} [get_name $start]]} {
      lappend port_gates $inst
      $inst swapMaster [[ord::get_db] findMaster $port_gate_cell]
      break
    }
  }
}
puts "cts: [llength $port_gates] clock gates with an input port at their enable are $port_gate_cell"

set detached [detach_macro_clocks $macro_clock_pins]
puts "cts: [llength $detached] template bank clock pins detached"

# the partitions' clock pins leave the port while the tree of the top's own registers is built
set port_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "spe_scatter"} {
    lappend partition_pins $iterm
  }
}
foreach iterm $partition_pins {
  $iterm disconnect
}
set partition_pins [lsort -command {apply {{a b} {
  expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
}}} $partition_pins]

# The top's own registers lie in four areas around the partitions, up to about 1,100 um from the clock pin:
# the west region, the south strip, the north strip and the east region. Each area takes a tree of its own
# from a root at the mean place of its clock pins. The roots stand on the clock net while the trees are
# built, and the trunk feeds them afterwards, through a tap under each, as it feeds the partitions.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set boxes [lmap iterm $partition_pins {[$iterm getInst] getBBox}]
set west_edge [expr {[[lindex $boxes 0] xMin] / double($dbu)}]
set east_edge [expr {[[lindex $boxes end] xMax] / double($dbu)}]
set south_edge [expr {[[lindex $boxes 0] yMin] / double($dbu)}]
set north_edge [expr {[[lindex $boxes 0] yMax] / double($dbu)}]
set areas [list \
  west  [list 0 0 $west_edge $die_height] \
  east  [list $east_edge 0 $die_width $die_height] \
  north [list 0 $north_edge $die_width $die_height] \
  south [list 0 0 $die_width $south_edge]]
# The registers at the link and AXI4 ports take two trees of their own, so that the trunk reaches both
# port groups through equal runs and the port budgets hold at every corner. A clock gate in front of a
# port register joins its group.
set data_inputs [lmap port [all_inputs] {
  if {[regexp {^(core_clk|hclk|core_rst_n|hresetn|scan_|test_mode|ahb_)} [get_name $port]]} continue
  set port
}]
set data_outputs [lmap port [all_outputs] {
  if {[regexp {^(scan_|ahb_)} [get_name $port]]} continue
  set port
}]
set port_registers [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]]
set port_sinks {}
foreach pin $port_registers {
  if {[$pin is_top_level_port]} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  while {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getName] ne [$port_net getName]} {
    set driver [[[$clock getNet] getFirstOutput] getInst]
    set clock [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A]}]
  }
  if {$clock ne "NULL"} {
    dict set port_sinks [[$clock getInst] getName] 1
  }
}
puts "cts: [dict size $port_sinks] clock pins lead to the port registers"

set members {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set home ""
  foreach {area box} $areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set home $area
      break
    }
  }
  # a gate in a channel between partitions joins the nearer strip
  if {$home eq ""} {
    set home [expr {$y > ($south_edge + $north_edge) / 2.0 ? "north" : "south"}]
  }
  if {[dict exists $port_sinks [$inst getName]]} {
    set home [expr {$x < $die_width / 2.0 ? "link" : "axi"}]
  }
  dict lappend members $home [list $x $y $iterm]
}
# each root stands at the mean place of its clock pins
set roots {}
set moved {}
dict for {area pins} $members {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set root [clock_buffer "clock_root_$area" $clock_root_buffer $x $y $port_net]
  dict set roots $area $root
  set net [[$root findITerm Y] getNet]
  foreach pin $pins {
    set iterm [lindex $pin 2]
    $iterm disconnect
    $iterm connect $net
  }
  dict set moved $area [llength $pins]
}
dict for {area count} $moved {
  puts "cts: $count clock pins moved to the root of the $area area"
}

# the tree may take SLVT buffers, which the layout's dont-use list bars from repair
# (the roots must stay single: a copy of one would keep its registers on the tree from the clock pin)
unset_dont_use [concat $clock_buffers $clock_root_buffer]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -may_skew 0 -no_gate_clones -max_sink_slew $clock_max_slew
set_dont_use [concat $clock_buffers $clock_root_buffer]
# the trees' roots leave the clock net, with the buffers that led to them
dict for {area root} $roots {
  [$root findITerm A] disconnect
}
remove_unloaded_buffers
set root_nets [lmap root [dict values $roots] {[$root findITerm Y] getNet}]
lappend root_nets [[$block findBTerm hclk] getNet]
puts "cts: [clock_cells_into_fences $root_nets $fence_reach] tree buffers moved into the fence of their loads"

# the port gates drive their leaf buffers themselves, a tree level nearer their registers
set collapsed 0
foreach gate $port_gates {
  incr collapsed [collapse_below_gate $gate]
}
puts "cts: $collapsed of [llength $port_gates] port clock gates drive their leaf buffers"

# A leaf of 30 to 40 registers over 40 um in the AXI4 master took 110 to 150 um of routed wire and reached
# 97 ps of clock slew at SS (run top_regroup), against sign-off's 60 ps: such leaves take copies of their
# buffer. The leaves of the port gates too, which left alone kept 83 ps at TT (run top_leaves); their
# copies load the gates, which the AXI4 port lead pays for.
set split 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    incr split [split_long_leaf $inst $leaf_spread $leaf_split_loads 2]
  }
}
puts "cts: $split leaf buffer copies for leaves of more than $leaf_split_loads registers over $leaf_spread um"

# The trunk is an H-tree in the south strip. The clock pin stands halfway between the outer partitions'
# clock pins, so each half runs to a branch point between two partition pins, and every partition tap hangs
# on its branch point through the same cells and about the same wire. The area roots branch off the halves
# and the root buffer, and each ends in a tap beside its root.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set center_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root [clock_buffer clock_trunk_root $trunk_buffer $center_x $trunk_y $port_net]
set root_net [[$root findITerm Y] getNet]
assign_ndr -ndr clock_trunk -net [$root_net getName]

set pin_xs [lmap iterm $partition_pins {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}]
set halves {}
foreach {half first second} {west 0 1 east 2 3} {
  set branch_x [expr {([lindex $pin_xs $first] + [lindex $pin_xs $second]) / 2.0}]
  set net [trunk_run clock_trunk_$half $root_net $center_x $trunk_y $branch_x $trunk_y x]
  set branch [clock_buffer clock_branch_$half $trunk_buffer $branch_x $trunk_y $net]
  set net [[$branch findITerm Y] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
  dict set halves $half [list $branch_x $net]
}

set taps {}
foreach iterm $partition_pins pin_x $pin_xs {
  lassign [dict get $halves [expr {$pin_x < $center_x ? "west" : "east"}]] branch_x net
  set tap [clock_buffer "clock_tap_[[$iterm getInst] getName]" $tap_buffer $pin_x [expr {$trunk_y + 4.0}] $net]
  $iterm connect [[$tap findITerm Y] getNet]
  dict set taps $tap $iterm
}

# the west and east roots hang on the halves, the north root on a run up the channel at the clock pin,
# and the south root beside the pin
set area_registers {}
dict for {area root} $roots {
  lassign [$root getLocation] root_x root_y
  set root_x [expr {$root_x / double($dbu)}]
  set root_y [expr {$root_y / double($dbu)}]
  set tap_y [expr {max($trunk_y + 4.0, $root_y - 4.0)}]
  switch $area {
    west - east - link - axi {
      lassign [dict get $halves [expr {$area in {west link} ? "west" : "east"}]] branch_x net
      set net [trunk_run clock_feed_$area $net $branch_x $trunk_y $root_x $tap_y x $trunk_lead]
    }
    north {
      set net [trunk_run clock_feed_$area $root_net $center_x $trunk_y $root_x $tap_y y $trunk_lead]
    }
    default {
      set net $root_net
    }
  }
  set tap [clock_buffer "clock_tap_$area" $tap_buffer $root_x $tap_y $net]
  [$root findITerm A] connect [[$tap findITerm Y] getNet]
  assign_ndr -ndr clock_trunk -net [[[$tap findITerm Y] getNet] getName]
  dict set taps $tap $area
  dict set area_registers $area [tap_registers $root]
}
global_connect

# the template banks hang on the register trees, and the chains follow the trees, now that every register
# hangs on the trunk again
hang_macro_clocks $detached $macro_clock_levels
restitch_by_clock_tree core_clk $scan_buffer placement $sync_first_stage
restitch_by_clock_tree hclk $scan_buffer placement $sync_first_stage
global_connect

set ::clock_tree_built 1
read_sdc $::env(SPE_SDC)

set clock_roots [list $port_net [[$block findBTerm hclk] getNet]]
unset_dont_use [concat [lrange $clock_gate_cells 1 end] $clock_buffers]
lassign [repair_clock_slew $clock_roots $clock_slew_aims $clock_reach $clock_gate_cells $clock_strong_buffer 10 {estimate_parasitics -placement}] \
  sized moved copied driven repeated
set_dont_use [concat [lrange $clock_gate_cells 1 end] $clock_buffers]
puts "cts: for slews of [join $clock_slew_aims {, }] ps, $sized clock cells sized up, $moved tree buffers moved towards their feed, $copied copied, $driven gates given a driver and $repeated far groups of loads a buffer"
report_clock_slew $clock_roots [lindex $clock_slew_aims 1] {estimate_parasitics -placement}

# the same gates take one delay buffer at their clock pin (useful skew), ahead of the balance, which counts
# it in
set gated_ports 0
foreach inst $port_gates {
  insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
    -buffer_name clock_gate_skew_$gated_ports -net_name clock_gate_skew_net_$gated_ports
  incr gated_ports
}
puts "cts: $gated_ports clock gates with an input port at their enable take one delay buffer"
global_connect

# early registers of each area's tree take delay, until every register lands within leaf_tolerance of the
# area's latest
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set padded 0
  dict for {area root} $roots {
    incr padded [pad_early_leaves $root $leaf_tolerance $round]
  }
  puts "cts: $padded delay buffers in front of early leaves in round $round"
}

# Each tap waits for the latest register behind it, a partition's from its view at the slow corner, until
# all land within the tolerance of the latest without delay. Delay buffers come and go in front of the taps,
# counted by what one added at that tap in the round before.
set view [lindex $::env(SPE_BLOCK_LIBS) 0]
set step {}
set added {}
set before {}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set latest {}
  dict for {tap what} $taps {
    if {[dict exists $area_registers $what]} {
      dict set latest $tap [latest_arrival [dict get $area_registers $what]]
    } else {
      set pin [get_pins [[$what getInst] getName]/core_clk]
      dict set latest $tap [expr {[get_property $pin arrival_max_rise] + [block_tree_delay $view core_clk [get_property $pin slew_max]]}]
    }
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $latest]]
  }
  set changed 0
  dict for {tap time} $latest {
    set each $delay_buffer_ps
    if {[dict exists $added $tap] && [dict get $added $tap] != 0} {
      set measured [expr {($time - [dict get $before $tap]) / [dict get $added $tap]}]
      if {$measured > 2.0} {
        dict set step $tap $measured
      }
    }
    if {[dict exists $step $tap]} {
      set each [dict get $step $tap]
    }
    set aim [expr {$target + ([dict get $taps $tap] eq "axi" ? $axi_port_lead : 0) + ([dict get $taps $tap] eq "east" ? $east_lead : 0)}]
    set count [expr {round(($aim - $time) / $each)}]
    if {abs($aim - $time) <= $balance_tolerance} {
      set count 0
    }
    puts [format "cts round %d: %s latest register %.1f ps, target %.1f ps, %+d delay buffers of %.1f ps" \
      $round [$tap getName] $time $aim $count $each]
    if {$count > 0} {
      delay_tap $tap $count $round
    } elseif {$count < 0} {
      set count [expr {-[undelay_tap $tap [expr {-$count}]]}]
    }
    dict set added $tap $count
    dict set before $tap $time
    if {$count != 0} {
      incr changed
    }
  }
  if {!$changed} break
}

# port budgets now count from the mean arrival of the built tree
read_sdc $::env(SPE_SDC)
estimate_parasitics -placement
placed_setup_repair
repair_timing -hold -hold_margin $hold_margin
puts "cts: [regroup_repair_cells] clock and repair cells with the fence where they stand"
detailed_placement
check_placement

report_clock_slew $clock_roots [lindex $clock_slew_aims 1] {estimate_parasitics -placement}
estimate_parasitics -placement
report_cts -out_file $out/cts.rpt
report_corners cts
write_stage cts
