# region boxes, um. The descriptor register stands in the south strip under the banks' pin channels, so
# that each half of the template register and its row select settle at the foot of their own channel and no
# bank output crosses the columns. The partitions' reset registers stand at the top of the south strip
# halfway between the reset pins they drive, and the counters at the east end of the host region, nearest
# the relays. The line arbiter stands at the top of the north strip above the channel between P1 and P2, so
# that the grant reaches P0 in the same cycle, and the event relays beside it, halfway between the stat pins
# of P0 and P3; both leave the lower part of the strip to the line chain. The AXI4 master, with its output
# queue and read select, takes the northeast corner, where the lines arrive and where the arbiter and the
# relays are nearest.
set partition1_east [expr {$partition_x0 + $partition_pitch + $partition_width}]
set host_y [expr {$bank_top + $macro_halo}]
set descriptor_x [expr {[lindex $column_x 0] + $bank_width}]
set middle_x [expr {$partition_x0 + 2 * $partition_pitch - $channel / 2 - $middle_width / 2}]
set strip_fence_y [expr {$die_height - $strip_fence_height}]

proc pin_x {inst pin} {
  global dbu
  set box [[$inst findITerm $pin] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}
set stat_x [expr {([pin_x [lindex $partitions 0] stat_put_done] + [pin_x [lindex $partitions end] stat_put_done]) / 2}]
set relay_x [expr {max($middle_x + $middle_width, $stat_x - $relay_width / 2)}]
set axi_y [expr {$die_height - $axi_height}]
set near_x [expr {([pin_x [lindex $partitions 0] core_rst_n] + [pin_x [lindex $partitions 1] core_rst_n]) / 2}]
set far_x [expr {([pin_x [lindex $partitions 2] core_rst_n] + [pin_x [lindex $partitions 3] core_rst_n]) / 2}]
set reset_y [expr {$partition_y - $reset_box}]
set counters_x [expr {$west_width - $counters_width}]

set region_boxes [dict create \
  descriptor [list [list $descriptor_x 0 $west_width $partition_y]] \
  reset_near [list [list [expr {$near_x - $reset_box / 2}] $reset_y [expr {$near_x + $reset_box / 2}] $partition_y]] \
  reset_far  [list [list [expr {$far_x - $reset_box / 2}] $reset_y [expr {$far_x + $reset_box / 2}] $partition_y]] \
  counters   [list [list $counters_x $host_y $west_width $north_y]] \
  host       [list [list 0 $host_y $counters_x $north_y]] \
  repeater   [list [list [expr {$partition1_east - 24.0}] 0 [expr {$partition1_east + $channel}] $partition_y]] \
  middle     [list [list $middle_x $strip_fence_y [expr {$middle_x + $middle_width}] $die_height]] \
  relay      [list [list $relay_x $strip_fence_y [expr {$relay_x + $relay_width}] $die_height]] \
  axi_port   [list [list $east_x $axi_y $die_width $die_height]]]

# each unit region is a fence: cells outside its group never stand inside it
dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
  $region setRegionType INCLUSIVE
  odb::dbGroup_create $region $name
}
