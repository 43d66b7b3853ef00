# region boxes, um; the descriptor register stands at the southeast corner of the west region. The line
# arbiter and the relays of the status pulses stand in the middle of the north strip, above the channel
# between P1 and P2: the grant reaches P0 in the same cycle, the release comes from the output queue at
# the east end, and the relays halve the way from P3 and the AXI4 master to the counters
set partition1_east [expr {$partition_x0 + $partition_pitch + $partition_width}]
set host_y [expr {$bank_top + $macro_halo}]
set axi_port_top [expr {$partition_y + 150.0}]
set descriptor_x [expr {$west_width - $descriptor_width}]
set middle_x [expr {$partition_x0 + 2 * $partition_pitch - $channel / 2 - $middle_width / 2}]
set region_boxes [dict create \
  descriptor [list [list $descriptor_x 0 $west_width $partition_y]] \
  host       [list [list 0 $host_y $west_width $north_y]] \
  repeater   [list [list [expr {$partition1_east - 24.0}] 0 [expr {$partition1_east + $channel}] $partition_y]] \
  middle     [list [list $middle_x $north_y [expr {$middle_x + $middle_width}] $die_height]] \
  axi_port   [list [list $east_x 0 $die_width $axi_port_top]]]

# each unit region is a fence: cells outside its group never stand inside it
dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
  $region setRegionType INCLUSIVE
  odb::dbGroup_create $region $name
}
