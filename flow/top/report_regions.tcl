# utilization of each unit region by placed location: cells over the area that no macro covers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
set free [dict create]
set used [dict create]
foreach entry $boxes {
  set box [lrange $entry 1 4]
  set area [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  foreach macro $macros {
    set area [expr {$area - [overlap $box $macro]}]
  }
  set name [lindex $entry 0]
  if {![dict exists $free $name]} {
    dict set free $name 0.0
    dict set used $name 0.0
  }
  dict set free $name [expr {[dict get $free $name] + $area / ($dbu * $dbu)}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name outside
  foreach entry $boxes {
    lassign $entry region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set name $region
      break
    }
  }
  if {![dict exists $used $name]} { dict set used $name 0.0 }
  dict set used $name [expr {[dict get $used $name] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
dict for {name area} $used {
  if {[dict exists $free $name]} {
    puts [format "region %-9s %7.0f um2 of cells and taps in %7.0f um2 free, %4.1f%%" $name $area [dict get $free $name] [expr {100 * $area / [dict get $free $name]}]]
  } else {
    puts [format "region %-9s %7.0f um2 of cells and taps in strips and channels" $name $area]
  }
}
