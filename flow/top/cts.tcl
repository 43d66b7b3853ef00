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

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -may_skew 0
hang_macro_clocks $detached $macro_clock_levels
restitch_by_clock_tree core_clk $scan_buffer placement $sync_first_stage
restitch_by_clock_tree hclk $scan_buffer placement $sync_first_stage
set tree_root ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_root [$iterm getInst]
  }
}

# trunk for the partitions: a buffer every trunk_pitch along the south strip from the clock pin in the
# southwest corner, and a tap under each partition's clock pin
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set x [expr {[$port_box xMin] / double($dbu) + 2.0}]
set last_pin [lindex $partition_pins end]
set last_x [expr {[[$last_pin getBBox] xMin] / double($dbu)}]
set net $port_net
set stages {}
while {$x < $last_x} {
  set buffer [clock_buffer "clock_trunk_[llength $stages]" $trunk_buffer $x $trunk_y $net]
  set net [[$buffer findITerm Y] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend stages [list $x $net]
  set x [expr {$x + $trunk_pitch}]
}
set taps [dict create $tree_root top]
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set feed [lindex $stages 0 1]
  foreach stage $stages {
    if {[lindex $stage 0] <= $pin_x} {
      set feed [lindex $stage 1]
    }
  }
  set tap [clock_buffer "clock_tap_[[$iterm getInst] getName]" $tap_buffer $pin_x [expr {$trunk_y + 4.0}] $feed]
  $iterm connect [[$tap findITerm Y] getNet]
  dict set taps $tap $iterm
}
global_connect

# the tree's root and each partition tap wait for the latest register of either level, a partition's
# from its view at the slow corner
set ::clock_tree_built 1
read_sdc $::env(SPE_SDC)
set view [lindex $::env(SPE_BLOCK_LIBS) 0]
set top_registers [tap_registers $tree_root]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set latest {}
  dict for {tap what} $taps {
    if {$what eq "top"} {
      dict set latest $tap [latest_arrival $top_registers]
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
