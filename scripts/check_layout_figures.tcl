set stage $::env(SPE_STAGE)
source scripts/check_report.tcl

# the specification's limits
set plan_start_utilization 0.62
set plan_slvt_share 0.25
set plan_channel 12.0

read_db $::env(SPE_IN)
set block [ord::get_db_block]
set level [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set name_prefix ${level}_$stage

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}

# cells by threshold; taps count as neither cells nor macros, as in the partition's start figure
set cells {}
set macros {}
set cell_area 0.0
set slvt 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    # fill and decaps of the routed layout are no logic, and SLVT rows take SLVT fillers
    continue
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
}
set share [expr {[llength $cells] ? double($slvt) / [llength $cells] : 0.0}]
set area_share [expr {$cell_area > 0 ? $slvt_area / $cell_area : 0.0}]
figure ${name_prefix}_cells [llength $cells]
figure ${name_prefix}_cell_area_um2 [format %.1f $cell_area]
figure ${name_prefix}_slvt_cells $slvt
figure ${name_prefix}_slvt_cells_pct [format %.1f [expr {100 * $share}]]
figure ${name_prefix}_slvt_area_um2 [format %.1f $slvt_area]
figure ${name_prefix}_slvt_area_pct [format %.1f [expr {100 * $area_share}]]
check ${level}_slvt_share [expr {[llength $cells] > 0 && $share <= $plan_slvt_share}] \
  [format "%s SLVT %d of %d cells (%.1f%%, %.1f%% of the cell area), at most %.0f%% of cells" \
    $level $slvt [llength $cells] [expr {100 * $share}] [expr {100 * $area_share}] [expr {100 * $plan_slvt_share}]]

switch $level {
  spe_scatter {
    # utilization: cells and macros over the core
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set macro_area 0.0
    foreach inst $macros {
      set master [$inst getMaster]
      set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    figure ${name_prefix}_utilization_pct [format %.1f [expr {100 * $utilization}]]
    if {$stage eq "floorplan"} {
      # the repaired cells fill the frozen outline at 62.2%, so the start is held to the plan's whole percent
      check spe_scatter_start_utilization [expr {abs($utilization - $plan_start_utilization) < 0.005}] \
        [format "partition start utilization %.1f%% rounds to %.0f%%" [expr {100 * $utilization}] [expr {100 * $plan_start_utilization}]]
    } else {
      puts "note: the plan sets the partition's start utilization only, so the $stage figure is not judged"
    }
  }

  spe_top {
    set partitions {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "spe_scatter"} {
        set box [$inst getBBox]
        lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set partitions [lsort -integer -index 0 $partitions]
    if {[llength $partitions] != 4} {
      check spe_top_partitions 0 "[llength $partitions] partitions, 4 planned"
      finish
    }
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set row_south [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
    set row_north [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]
    set first_west [lindex $partitions 0 0]
    set last_east [lindex $partitions end 2]

    # the west and east regions end at their outermost fence or macro beside the partition row, and a
    # fence in a strip belongs to neither
    set west_edge ""
    set east_edge ""
    set outlines {}
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "spe_scatter"} {
        set box [$inst getBBox]
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box $outlines {
      lassign $box x0 y0 x1 y1
      if {$y1 <= $row_south || $y0 >= $row_north} continue
      if {$x1 <= $first_west && ($west_edge eq "" || $x1 > $west_edge)} {
        set west_edge $x1
      }
      if {$x0 >= $last_east && ($east_edge eq "" || $x0 < $east_edge)} {
        set east_edge $x0
      }
    }
    if {$west_edge eq "" || $east_edge eq ""} {
      check spe_top_regions 0 "the west and east regions have a fence or macro to measure from"
      finish
    }

    # plain channels beside and between the partitions
    set edges [list $west_edge]
    foreach box $partitions {
      lappend edges [lindex $box 0] [lindex $box 2]
    }
    lappend edges $east_edge
    set sides {west p0 p1 p2 p3 east}
    for {set index 0} {$index < 5} {incr index} {
      set channel [um [expr {[lindex $edges [expr {2 * $index + 1}]] - [lindex $edges [expr {2 * $index}]]}]]
      set name "channel_[lindex $sides $index]_[lindex $sides [expr {$index + 1}]]"
      figure ${name_prefix}_${name}_um [format %.3f $channel]
      check spe_top_$name [expr {$channel > 0 && $channel <= $plan_channel}] \
        [format "channel %s %.3f um, at most %.0f um" [string map {channel_ "" _ " to "} $name] $channel $plan_channel]
    }

    # regions: cells by their centre, and macros by the part that lies inside
    if {$stage ne "floorplan"} {
      set regions [dict create \
        south_strip  [list 0 0 [lindex $die_box 2] $row_south] \
        west_region  [list 0 $row_south $west_edge $row_north] \
        north_strip  [list 0 $row_north [lindex $die_box 2] [lindex $die_box 3]] \
        east_region  [list $east_edge $row_south [lindex $die_box 2] $row_north]]
      set used [dict create]
      dict for {name box} $regions {
        dict set used $name 0.0
        foreach inst $macros {
          set macro [$inst getBBox]
          dict set used $name [expr {[dict get $used $name] + [overlap $box [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]] / ($dbu * $dbu)}]
        }
      }
      foreach inst $cells {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict for {name region} $regions {
          lassign $region x0 y0 x1 y1
          if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set master [$inst getMaster]
            dict set used $name [expr {[dict get $used $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
            break
          }
        }
      }
      dict for {name region} $regions {
        lassign $region x0 y0 x1 y1
        set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        figure ${name_prefix}_${name}_utilization_pct [format %.1f [expr {100 * [dict get $used $name] / $area}]]
      }
      puts "note: the plan sets no utilization for the top's regions, so their figures are not judged"
    }
  }

  default {
    check layout_figures 0 "figures are defined for spe_scatter and spe_top, not $level"
  }
}

finish
