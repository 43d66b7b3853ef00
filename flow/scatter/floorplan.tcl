source flow/common/open.tcl
source flow/scatter/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline

# the height is kept, so that the partitions stay in their strip, and the width is set so that
# cells and macros fill the start utilization of the core
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set die_height [expr {floor($plan_height / $row_height + 1e-6) * $row_height}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {($cell_area + $macro_area) / $start_utilization / $core_height}]
set step [expr {20 * $site_width}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $step) * $step}]
if {$die_width > $frozen_die_width} {
  puts [format "floorplan: the start utilization would need %.2f um, the outline stays %.2f um" $die_width $frozen_die_width]
}
set die_width $frozen_die_width
if {[info exists ::env(SPE_DIE_WIDTH)]} {
  set die_width $::env(SPE_DIE_WIDTH)
}
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(SPE_TRACKS)
set_routing_layers -signal $signal_layers

# macros

set context {}
set buffer {}
foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  set inst [$block findInst $name]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend context $inst }
    fakeregfile_128x64 { lappend buffer $inst }
    default { error "unplanned macro [$inst getName]" }
  }
}
if {[llength $context] != 4 || [llength $buffer] != 8} {
  error "expected 4 context banks and 8 buffer banks, found [llength $context] and [llength $buffer]"
}

set master [[lindex $context 0] getMaster]
set context_width [expr {[$master getWidth] / double($dbu)}]
set context_height [expr {[$master getHeight] / double($dbu)}]
set master [[lindex $buffer 0] getMaster]
set buffer_width [expr {[$master getWidth] / double($dbu)}]
set buffer_height [expr {[$master getHeight] / double($dbu)}]

# pins face west in R0, so MY turns them east
set west_facing R0
set east_facing MY

# context banks stack from the south corners, pins towards the logic; the upper bank's lowest pin
# lies 48 nm above its edge, so the banks stand apart to let its wire pass the lower bank
foreach index {0 1} {
  set y [expr {$core_margin + $index * ($context_height + $context_gap)}]
  place_macro -macro_name [[lindex $context $index] getName] -location [list $core_margin $y] -orientation $east_facing
  place_macro -macro_name [[lindex $context [expr {$index + 2}]] getName] \
    -location [list [expr {$core_right - $context_width}] $y] -orientation $west_facing
}

# buffer banks stack from the north corners in two columns that face each other across the pin channel

# the router leaves spacing markers at a bank's 24 nm pins unless the bank keeps one of the offsets from
# the M5 pitch that routed clean, 16 nm for west-facing and 24 nm for east-facing banks, so inner columns
# move out into the channel and the east outer column inwards to get there
set pitch [expr {round(0.048 * $dbu)}]
proc on_phase {x phase direction} {
  global dbu pitch
  set units [expr {round($x * $dbu)}]
  set shift [expr {($direction > 0 ? round($phase * $dbu) - $units : $units - round($phase * $dbu)) % $pitch}]
  return [expr {($units + $direction * $shift) / double($dbu)}]
}
set west_outer [on_phase $core_margin 0.024 1]
set east_outer [on_phase [expr {$core_right - $buffer_width}] 0.016 -1]
set west_inner [on_phase [expr {$west_outer + $buffer_width + $pin_channel}] 0.016 1]
set east_inner [on_phase [expr {$east_outer - $pin_channel - $buffer_width}] 0.024 -1]

# place_macro moves a macro up onto the M4 track grid, so the north column starts one track lower
set track 0.048
foreach index {0 1} {
  set y [expr {$core_top - ($index + 1) * $buffer_height - $track}]
  place_macro -macro_name [[lindex $buffer $index] getName] -location [list $west_outer $y] -orientation $east_facing
  place_macro -macro_name [[lindex $buffer [expr {$index + 2}]] getName] -location [list $west_inner $y] -orientation $west_facing
  place_macro -macro_name [[lindex $buffer [expr {$index + 4}]] getName] -location [list $east_outer $y] -orientation $west_facing
  place_macro -macro_name [[lindex $buffer [expr {$index + 6}]] getName] -location [list $east_inner $y] -orientation $east_facing
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# rows are cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# pins

source flow/scatter/pins.tcl

# power grid

source flow/scatter/pdn.tcl

# report

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {($core_right - $core_margin) * ($core_top - $core_margin)}]
puts [format "stage floorplan: die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%% (%.1f%% with taps)" \
  $die_width $die_height $core_area $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $used / $core_area}]]

write_stage floorplan
