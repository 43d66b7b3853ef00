source flow/common/open.tcl
source flow/top/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# partition size from its abstract
set partitions [lmap entry [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spe_scatter"} continue
  list [$inst getName] $inst
}]] {lindex $entry 1}]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# die from the regions and the partition row
set partition_y [snap $south_strip $block_y_grid]
set partition_pitch [snap [expr {$partition_width + $channel}] $block_x_grid]
set partition_x0 [snap [expr {$west_width + $channel}] $block_x_grid]
set east_x [expr {$partition_x0 + 3 * $partition_pitch + $partition_width + $channel}]
set die_width [snap [expr {$east_x + $east_width}] $block_x_grid]
set north_y [expr {$partition_y + $partition_height}]
set die_height [snap [expr {$north_y + $north_strip}] 0.27]
puts "floorplan: die $die_width x $die_height, partition $partition_width x $partition_height"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $::env(SPE_TRACKS)

# partitions in a row from west to east
set index 0
foreach inst $partitions {
  set x [expr {$partition_x0 + $index * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
  incr index
}

# template banks: two facing pairs of columns, row select and template register between each pair
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
# each column is snapped down onto the grid from the east, so the back-to-back pair never overlaps
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}
set column3_x [snap_down [expr {$west_width - $bank_east_margin - $bank_width}] $block_x_grid]
set column2_x [snap_down [expr {$column3_x - $bank_gap - $bank_width}] $block_x_grid]
set column1_x [snap_down [expr {$column2_x - $bank_width}] $block_x_grid]
set column0_x [snap_down [expr {$column1_x - $bank_gap - $bank_width}] $block_x_grid]
set column_x [list $column0_x $column1_x $column2_x $column3_x]
# pins are on the west edge, so the first and third places from the west are mirrored to face east
set column_orient {MY R0 MY R0}
set row_y0 [snap [expr {$south_strip + 2.0}] $bank_y_grid]
set row_pitch [snap [expr {$bank_height + $bank_row_gap}] $bank_y_grid]

set banks 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} continue
  if {![regexp {g_row\\?\[(\d)\\?\]\.g_col\\?\[(\d)\\?\]} [$inst getName] -> row column]} {
    error "template bank [$inst getName] has no row and column"
  }
  # bank column 0 holds the base address, which the descriptor adds to the header offset, so the columns
  # stand in reverse order and column 0 takes the east pair above the descriptor register
  set place [expr {3 - $column}]
  set x [lindex $column_x $place]
  set y [expr {$row_y0 + $row * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $column_orient $place]
  incr banks
}
if {$banks != 16} {
  error "expected 16 template banks, found $banks"
}
set bank_top [expr {$row_y0 + 3 * $row_pitch + $bank_height}]

source flow/top/floorplan_regions.tcl

# rows end short of the blocks, and short rows get their taps here
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
    }
  }
  if {$found} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "floorplan: $added taps added in short rows"

source flow/top/pdn.tcl
source flow/top/pins.tcl
source flow/top/unit_groups.tcl

report_design_area
source flow/top/report_regions.tcl

write_stage floorplan
