set corners {slow typical fast}
source flow/common/open.tcl
source flow/top/backend_settings.tcl
source flow/common/macro_clocks.tcl
source flow/common/scan_restitch.tcl
source flow/common/timing_report.tcl
source flow/top/clock_trunk.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $trunk_layers
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing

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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -may_skew 0 -no_gate_clones
set_dont_use [concat $clock_buffers $clock_root_buffer]
# the trees' roots leave the clock net, with the buffers that led to them
dict for {area root} $roots {
  [$root findITerm A] disconnect
}
remove_unloaded_buffers

# trunk for the partitions and the roots: a buffer every trunk_pitch along the south strip from the clock
# pin in the southwest corner, and a tap under each partition's clock pin and each root
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set x [expr {[$port_box xMin] / double($dbu) + 2.0}]
set last_x [expr {[[[lindex $partition_pins end] getBBox] xMin] / double($dbu)}]
dict for {area root} $roots {
  set last_x [expr {max($last_x, [lindex [$root getLocation] 0] / double($dbu))}]
}
set net $port_net
set stages {}
while {$x < $last_x} {
  set buffer [clock_buffer "clock_trunk_[llength $stages]" $trunk_buffer $x $trunk_y $net]
  set net [[$buffer findITerm Y] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend stages [list $x $net]
  set x [expr {$x + $trunk_pitch}]
}
proc trunk_feed {stages x} {
  set feed [lindex $stages 0 1]
  foreach stage $stages {
    if {[lindex $stage 0] <= $x} {
      set feed [lindex $stage 1]
    }
  }
  return $feed
}
set taps {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set tap [clock_buffer "clock_tap_[[$iterm getInst] getName]" $tap_buffer $pin_x [expr {$trunk_y + 4.0}] [trunk_feed $stages $pin_x]]
  $iterm connect [[$tap findITerm Y] getNet]
  dict set taps $tap $iterm
}
set area_registers {}
dict for {area root} $roots {
  set root_x [expr {[lindex [$root getLocation] 0] / double($dbu)}]
  set tap [clock_buffer "clock_tap_$area" $tap_buffer $root_x [expr {$trunk_y + 4.0}] [trunk_feed $stages $root_x]]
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

# the tree's root and each partition tap wait for the latest register of either level, a partition's
# from its view at the slow corner
set ::clock_tree_built 1
read_sdc $::env(SPE_SDC)
set view [lindex $::env(SPE_BLOCK_LIBS) 0]
for {set round 0} {$round < 4} {incr round} {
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
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set changed 0
  dict for {tap time} $latest {
    puts [format "cts round %d: %s latest register %.1f ps, target %.1f ps" $round [$tap getName] $time $target]
    if {$target - $time > $balance_tolerance} {
      delay_tap $tap [expr {int(($target - $time - $balance_tolerance) / $delay_buffer_ps) + 1}] $round
      incr changed
    }
  }
  if {!$changed} break
}

# a clock gate stands a tree level ahead of its registers, and that much comes off the budget of an input
# port that reaches its enable (the AXI4 readies, link_valid); such gates take one delay buffer at their
# clock pin (useful skew), after the balance, so that their registers come no later than the latest
set gated_ports 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set from_port 0
  foreach start [get_fanin -to [get_pins $name/ENA] -startpoints_only] {
    if {[$start is_top_level_port] && [get_name $start] ni {core_clk hclk scan_en test_mode}} {
      set from_port 1
    }
  }
  if {$from_port} {
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/CLK] \
      -buffer_name clock_gate_skew_$gated_ports -net_name clock_gate_skew_net_$gated_ports
    incr gated_ports
  }
}
puts "cts: $gated_ports clock gates with an input port at their enable take one delay buffer"
global_connect

# port budgets now count from the mean arrival of the built tree
read_sdc $::env(SPE_SDC)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_cts -out_file $out/cts.rpt
report_corners cts
write_stage cts
