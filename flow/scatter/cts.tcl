# hold is repaired at the typical corner too, which sign-off also times
set corners {slow typical fast}
source flow/common/open.tcl
source flow/scatter/settings.tcl
source flow/scatter/backend_settings.tcl
source flow/common/macro_clocks.tcl
source flow/common/clock_sizing.tcl
source flow/common/scan_restitch.tcl
source flow/common/timing_report.tcl

# the platform's clock wire estimate is far above M5, where the tree runs
set_wire_rc -clock -layer M5

set detached [detach_macro_clocks $macro_clock_pins]
puts "cts: [llength $detached] macro clock pins detached"

# skew on purpose would cost a hold buffer on many scan wires, so the tree is built without it
# the tree may take SLVT buffers, which the layout's dont-use list bars from repair
unset_dont_use [concat $clock_buffers $clock_root_buffer]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -may_skew 0
set_dont_use [concat $clock_buffers $clock_root_buffer]

# each macro's clock buffer stands half a strap pitch past the keep-out, so that the rails reach it from both sides
# a register file's read and write clock pins each take a buffer, since one buffer for both came within 1 ps
# of the clock slew limit at the slow corner
hang_macro_clocks $detached $macro_clock_levels [expr {$macro_halo_x + $strap_pitch / 2}] $macro_halo_x 1

# The tree was balanced without the macros' buffers, whose pins and wires slowed the flops below their feed
# net by up to 28 ps. Each feed net's macro buffers move to a copy of its driver, which starts two rows above
# the driver, and the macros keep their depth in the tree.
set block [ord::get_db_block]
set feeds {}
foreach inst [$block getInsts] {
  if {[string match macro_clock_buffer_* [$inst getName]]} {
    dict lappend feeds [[$inst findITerm A] getNet] $inst
  }
}
set index 0
dict for {feed buffers} $feeds {
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "macro_clock_feed_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_feed_$index"]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
  lassign [$driver getLocation] x y
  $copy setLocation $x [expr {$y + 2 * [[$driver getMaster] getHeight]}]
  $copy setPlacementStatus PLACED
  puts "macro clock feed of [llength $buffers] macro buffers beside [$driver getName]"
  incr index
}

# A feed copy beside a driver high in the tree was 140 um from its macros' buffers, whose edge then came in
# at 130 ps, so far loads get a repeater; drivers whose loads are still slow at the slow corner move up a size.
set macro_feeds {}
foreach inst [$block getInsts] {
  if {[string match macro_clock_buffer_* [$inst getName]]} {
    set feed [[$inst findITerm A] getNet]
    if {$feed ni $macro_feeds} {
      lappend macro_feeds $feed
    }
  }
}
repeat_far_clock_loads $macro_feeds $clock_repeat_distance macro_clock_repeater
set clock_nets [clock_nets_below [[$block findBTerm core_clk] getNet]]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  if {![size_clock_drivers $clock_nets $clock_slew_aim $clock_buffers]} break
}

restitch_by_clock_tree core_clk $scan_buffer tree
global_connect

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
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
