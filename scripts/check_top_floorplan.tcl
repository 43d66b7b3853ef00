set stage $::env(SPE_STAGE)
source $::env(SPE_SETTINGS)
source scripts/check_report.tcl

# targets of the floorplan and test plan
set plan_south_strip 25.0
set plan_north_strip 25.0
set plan_west_width 117.0
set plan_east_width 58.0
set plan_channel 12.0
set plan_aspect 3.0
set plan_units {axi_port counters descriptor host middle relay repeater reset_far reset_near}
set plan_free {u_host_port.read_data_q* u_host_port.generation_q* u_host_port.capture_* u_host_port.select_*}
set plan_partitions {u_scatter_0 u_scatter_1 u_scatter_2 u_scatter_3}
set plan_banks 16
set plan_pin_channel 18.0
set plan_bank_row_gap 5.4
set plan_link_span 100.0
set plan_fence_sizes {middle_width 30.0 relay_width 30.0 strip_fence_height 10.0 reset_box 6.0 counters_width 45.0 axi_height 135.0}
set plan_signal_layers {M2 M7}
set plan_supply_layers {M7 M8 M9}
set plan_partition_top_layer M6
set plan_partition_pin_layers {M3 M5}
set plan_partition_south {core_clk core_rst_n scan_ bus_ credit_}
set plan_partition_north {line_ stat_}
set plan_pin_edges {
  west  {link_*}
  east  {m_axi_*}
  north {ahb_* hclk hresetn scan_en test_mode}
  south {core_clk core_rst_n}
}
set plan_chains {32 core_clk 33 core_clk 34 core_clk 35 core_clk 36 core_clk 37 hclk}

# the flow's settings against the plan

check top_floorplan_settings [expr {$south_strip == $plan_south_strip && $north_strip == $plan_north_strip}] \
  "strip settings $south_strip um south and $north_strip um north are the plan's $plan_south_strip um"
check top_floorplan_settings [expr {$west_width == $plan_west_width}] "west region setting $west_width um is the plan's $plan_west_width um"
check top_floorplan_settings [expr {$east_width == $plan_east_width}] "east region setting $east_width um is the plan's $plan_east_width um"
check top_floorplan_settings [expr {$channel > 0 && $channel <= $plan_channel}] "channel setting $channel um, at most $plan_channel um"
check top_floorplan_settings [expr {$bank_gap == $plan_pin_channel && $bank_row_gap == $plan_bank_row_gap}] \
  "bank pin channel setting $bank_gap um and row gap $bank_row_gap um are the plan's $plan_pin_channel and $plan_bank_row_gap um"
check top_floorplan_settings [expr {$link_span == $plan_link_span}] "link pin span setting $link_span um is the plan's $plan_link_span um"

set sizes [lmap {name value} $plan_fence_sizes {expr {[set $name] == $value ? "$name $value" : "$name [set $name] against $value"}}]
check top_floorplan_settings [expr {![string match "* against *" $sizes]}] "fence size settings in um are the plan's: [join $sizes {, }]"

set fenced [lsort [lsearch -all -inline -not -exact [dict keys $unit_patterns] free]]
check top_floorplan_settings [expr {$fenced eq $plan_units}] "fenced units $fenced"
set free [expr {[dict exists $unit_patterns free] ? [dict get $unit_patterns free] : {}}]
check top_floorplan_settings [expr {[lsort $free] eq [lsort $plan_free]}] "registers kept out of every fence: $free"

# the design

read_db $::env(SPE_IN)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]

proc level_of {name} {
  global tech
  [$tech findLayer $name] getRoutingLevel
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# count and first few names of what a check found
proc some {items} {
  set items [lsort -unique $items]
  expr {[llength $items] ? " ([llength $items]: [lrange $items 0 2])" : ""}
}

set partitions {}
set banks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    spe_scatter    { lappend partitions [list [[$inst getBBox] xMin] $inst] }
    fakeram_256x64 { lappend banks $inst }
    default {
      if {![$master isBlock]} {
        lappend cells $inst
      }
    }
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]

# outline and partition row

set aspect [expr {$die_width / $die_height}]
check top_floorplan_outline [expr {abs($aspect / $plan_aspect - 1) <= 0.1}] \
  [format "outline %.2f x %.2f um, %.2f:1 within a tenth of %.0f:1" $die_width $die_height $aspect $plan_aspect]

set names [lmap inst $partitions {$inst getName}]
check top_floorplan_partitions [expr {$names eq $plan_partitions}] "partitions from west to east: $names"
if {[llength $partitions] != 4} {
  puts "note: the outline and fences are measured from the partition row, so the check stops here"
  finish
}
foreach inst $partitions {
  check top_floorplan_partitions [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getName] fixed at [$inst getOrient], R0 planned"
}
set bottoms [lsort -unique [lmap inst $partitions {[$inst getBBox] yMin}]]
set tops [lsort -unique [lmap inst $partitions {[$inst getBBox] yMax}]]
check top_floorplan_partitions [expr {[llength $bottoms] == 1 && [llength $tops] == 1}] \
  "partitions in one row, y [join [lmap value [concat $bottoms $tops] {format %.2f [um $value]}] " to "] um"

# die regions: strips, west and east regions, channels
set south_y [um [lindex $bottoms 0]]
set north_y [um [lindex $tops end]]
set north [expr {$die_height - $north_y}]
check top_floorplan_regions [expr {$south_y >= $south_strip && $south_y < $south_strip + $block_y_grid}] \
  "south strip y 0 to $south_y um, set to $south_strip um"
check top_floorplan_regions [expr {$north >= $north_strip - 0.001 && $north < $north_strip + $row_height}] \
  [format "north strip y %.2f to %.2f um, %.2f um high, set to %.1f um" $north_y $die_height $north $north_strip]

set edges [list $west_width]
foreach inst $partitions {
  lappend edges [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
}
set east_x [expr {[lindex $edges end] + $channel}]
lappend edges $east_x
set sides {west P0 P1 P2 P3 east}
for {set index 0} {$index < 5} {incr index} {
  set gap [expr {[lindex $edges [expr {2 * $index + 1}]] - [lindex $edges [expr {2 * $index}]]}]
  set name "[lindex $sides $index] to [lindex $sides [expr {$index + 1}]]"
  check top_floorplan_regions [expr {$gap >= $channel - 0.001 && $gap < $channel + $block_x_grid && $gap <= $plan_channel}] \
    [format "channel %s %.3f um, set to %.1f um, at most %.0f um" $name $gap $channel $plan_channel]
}
set east [expr {$die_width - $east_x}]
check top_floorplan_regions [expr {$east >= $east_width - 0.001 && $east < $east_width + $block_x_grid}] \
  [format "east region x %.2f to %.2f um, %.2f um wide, set to %.1f um" $east_x $die_width $east $east_width]

# template banks: 4 rows of 4 in the west region, two facing pairs of columns back to back, and the
# columns in reverse order, so that column 0 faces the east pin channel

check top_floorplan_banks [expr {[llength $banks] == $plan_banks}] "[llength $banks] template banks, $plan_banks planned"
set bank_at [dict create]
set row_y [dict create]
set column_x [dict create]
foreach inst $banks {
  set name [$inst getName]
  if {![regexp {g_row\\?\[(\d)\\?\]\.g_col\\?\[(\d)\\?\]} $name -> row column]} {
    check top_floorplan_banks 0 "$name has a row and column"
    continue
  }
  dict set bank_at $row $column $inst
  set box [$inst getBBox]
  dict lappend row_y $row [$box yMin]
  dict lappend column_x $column [$box xMin]
  set inside [expr {[$box xMin] >= 0 && [um [$box xMax]] <= $west_width && [um [$box yMin]] >= $south_y && [um [$box yMax]] <= $north_y}]
  check top_floorplan_banks [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed in the west region"
}
set bank_master [expr {[llength $banks] ? [[lindex $banks 0] getMaster] : ""}]
foreach {axis lines order label} {
  y row_y {0 1 2 3} "bank rows 0 to 3 from south to north"
  x column_x {3 2 1 0} "bank columns 3 to 0 from west to east"
} {
  set places {}
  set positions {}
  set ok 1
  foreach index $order {
    set found [expr {[dict exists [set $lines] $index] ? [lsort -unique [dict get [set $lines] $index]] : {}}]
    if {[llength $found] != 1 || ([llength $positions] && [lindex $found 0] <= [lindex $positions end])} {
      set ok 0
    }
    lappend positions [lindex $found 0]
    lappend places [join [lmap value $found {format %.3f [um $value]}] /]
  }
  check top_floorplan_banks $ok "$label, each in line, at $axis $places um"
  set ${axis}_in_order [expr {$ok ? $positions : {}}]
}

# rows one bank height and the row gap apart, rounded up to the bank grid
if {[llength $y_in_order] == 4} {
  set bank_height [um [$bank_master getHeight]]
  set row_pitch [expr {ceil(($bank_height + $bank_row_gap) / $bank_y_grid - 1e-9) * $bank_y_grid}]
  set pitches [lmap lower [lrange $y_in_order 0 2] upper [lrange $y_in_order 1 3] {um [expr {$upper - $lower}]}]
  set ok 1
  foreach pitch $pitches {
    if {abs($pitch - $row_pitch) > 0.001} { set ok 0 }
  }
  check top_floorplan_banks $ok [format "bank rows %s um apart, %.2f um planned (%.2f um banks, %.2f um gap, %.2f um grid)" \
    [join [lmap pitch $pitches {format %.3f $pitch}] /] $row_pitch $bank_height $bank_row_gap $bank_y_grid]
} else {
  check top_floorplan_banks 0 "bank row pitch not measured, since the rows are not in line"
}

# pin channels of the two pairs, and the pairs back to back between them
set pin_channels {}
set pair_spans {}
if {[llength $x_in_order] == 4} {
  set bank_width [um [$bank_master getWidth]]
  lassign [lmap x $x_in_order {um $x}] x3 x2 x1 x0
  set pin_channels [list [list [expr {$x3 + $bank_width}] $x2] [list [expr {$x1 + $bank_width}] $x0]]
  set pair_spans [dict create 3 [list $x3 [expr {$x2 + $bank_width}]] 2 [list $x3 [expr {$x2 + $bank_width}]] \
    1 [list $x1 [expr {$x0 + $bank_width}]] 0 [list $x1 [expr {$x0 + $bank_width}]]]
  set back [expr {$x1 - $x2 - $bank_width}]
  check top_floorplan_banks [expr {$back >= 0 && $back < $block_x_grid}] \
    [format "the pairs of columns 3 and 2 and of columns 1 and 0 stand back to back, %.3f um apart" $back]
} else {
  check top_floorplan_banks 0 "bank pairs and pin channels not measured, since the columns are not in line"
}

# the signal pins of a bank stand on one edge, and each column faces its pair across a pin channel
dict for {row by_column} $bank_at {
  dict for {column inst} $by_column {
    set master [$inst getMaster]
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set sum [expr {$sum + ([$geometry xMin] + [$geometry xMax]) / 2.0}]
          incr count
        }
      }
    }
    set pins_east [expr {$sum / $count > [$master getWidth] / 2.0}]
    if {[$inst getOrient] in {MY R180}} {
      set pins_east [expr {!$pins_east}]
    }
    set toward [expr {$pins_east ? "east" : "west"}]
    set partner [expr {$column ^ 1}]
    if {![dict exists $bank_at $row $partner]} {
      check top_floorplan_banks 0 "bank row $row column $partner found"
      continue
    }
    set box [$inst getBBox]
    set partner_box [[dict get $bank_at $row $partner] getBBox]
    if {[$partner_box xMin] >= [$box xMax]} {
      set side east
      set gap [um [expr {[$partner_box xMin] - [$box xMax]}]]
    } else {
      set side west
      set gap [um [expr {[$box xMin] - [$partner_box xMax]}]]
    }
    check top_floorplan_banks [expr {$toward eq $side && $gap >= $bank_gap - 0.001 && $gap < $bank_gap + $block_x_grid}] \
      [format "bank row %d column %d (%s) has its pins to the %s, its pair column %d %.2f um to the %s, set to %.1f um" \
        $row $column [$inst getOrient] $toward $partner $gap $side $bank_gap]
  }
}

# macros apart and clear of cells
set macros [concat $partitions $banks]
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend overlaps [$inst getName]
    }
  }
}
check top_floorplan_banks [expr {[llength $overlaps] == 0}] "no macro overlaps another[some $overlaps]"

set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      lappend intruders [$inst getName]
    }
  }
}
check top_floorplan_banks [expr {[llength $intruders] == 0}] "no cell within $macro_halo um of a macro[some $intruders]"

# pins of the top by edge

set low_level [level_of [lindex $plan_signal_layers 0]]
set high_level [level_of [lindex $plan_signal_layers 1]]
set unplaced {}
set wrong_edge {}
set wrong_layer {}
set wrong_place {}
set wrong_link {}
set axi_pins_y {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  set spans {}
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    if {$chain < 32} {
      set edge south
      set owner [[lindex $partitions [expr {$chain / 8}]] getBBox]
      set spans [list [list [expr {[um [$owner xMin]] - $channel}] [expr {[um [$owner xMax]] + $channel}]]]
    } else {
      set edge north
      set spans [list [list 0 $west_width] [list $east_x $die_width]]
    }
  } else {
    foreach {side patterns} $plan_pin_edges {
      foreach pattern $patterns {
        if {$edge eq "" && [string match $pattern $name]} {
          set edge $side
        }
      }
    }
    if {[string match ahb_* $name] || $name in {hclk hresetn core_rst_n}} {
      set spans [list [list 0 $west_width]]
    }
    # the core clock enters within a micron of halfway between the outer partitions' clock pins
    if {$name eq "core_clk"} {
      set outer [list [[[lindex $partitions 0] findITerm core_clk] getBBox] [[[lindex $partitions end] findITerm core_clk] getBBox]]
      set halfway [um [expr {([[lindex $outer 0] xMin] + [[lindex $outer 1] xMax]) / 2}]]
      set spans [list [list [expr {$halfway - 1.0}] [expr {$halfway + 1.0}]]]
    }
    if {$name in {scan_en test_mode}} {
      set spans [list [list 0 $west_width] [list $east_x $die_width]]
    }
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] == 0} {
    lappend unplaced $name
    continue
  }
  foreach box $boxes {
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < $low_level || $level > $high_level} {
      lappend wrong_layer $name
    }
    switch $edge {
      west    { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      east    { set on_edge [expr {[$box xMax] == [$die xMax]}] }
      north   { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      south   { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      default { set on_edge 0 }
    }
    if {!$on_edge} {
      lappend wrong_edge $name
    }
    set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set within [expr {[llength $spans] == 0}]
    foreach span $spans {
      if {$middle >= [lindex $span 0] && $middle <= [lindex $span 1]} {
        set within 1
      }
    }
    if {!$within} {
      lappend wrong_place $name
    }
    set height [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match link_* $name] && ($height < $south_y || $height > $south_y + $link_span)} {
      lappend wrong_link $name
    }
    if {[string match m_axi_* $name]} {
      lappend axi_pins_y $height
    }
  }
}
check top_floorplan_pins [expr {[llength $unplaced] == 0}] "every signal port has a pin[some $unplaced]"
check top_floorplan_pins [expr {[llength $wrong_edge] == 0}] "every pin on its planned edge[some $wrong_edge]"
check top_floorplan_pins [expr {[llength $wrong_layer] == 0}] "every pin on [join $plan_signal_layers " to "][some $wrong_layer]"
check top_floorplan_pins [expr {[llength $wrong_place] == 0}] \
  "core clock pin halfway between the outer partitions' clock pins, reset and AHB-Lite pins over the west region, scan control and top chain pins over the west or east region, partition chain pins beside their partition[some $wrong_place]"
check top_floorplan_pins [expr {[llength $wrong_link] == 0}] \
  [format "link pins on the %.0f um of the west edge above the south strip%s" $link_span [some $wrong_link]]

source scripts/check_pin_order.tcl

# pins and layers of the partition abstract

set master [[lindex $partitions 0] getMaster]
set partition_top [level_of $plan_partition_top_layer]
set wrong_edge {}
set wrong_layer {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  set edge ""
  foreach prefix $plan_partition_south {
    if {[string match ${prefix}* $name]} { set edge south }
  }
  foreach prefix $plan_partition_north {
    if {[string match ${prefix}* $name]} { set edge north }
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
      if {$supply} {
        if {$layer ne $plan_partition_top_layer} {
          lappend wrong_layer $name
        }
        continue
      }
      if {$layer ni $plan_partition_pin_layers} {
        lappend wrong_layer $name
      }
      if {!(($edge eq "south" && [$geometry yMin] == 0) || ($edge eq "north" && [$geometry yMax] == [$master getHeight]))} {
        lappend wrong_edge $name
      }
    }
  }
}
set high {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {[$layer getRoutingLevel] > $partition_top} {
    lappend high [$layer getName]
  }
}
check top_floorplan_layers [expr {[llength $wrong_edge] == 0}] "partition pins on their planned edges[some $wrong_edge]"
check top_floorplan_layers [expr {[llength $wrong_layer] == 0}] \
  "partition signal pins on $plan_partition_pin_layers, supply pins on $plan_partition_top_layer[some $wrong_layer]"
check top_floorplan_layers [expr {[llength $high] == 0}] "partition blocks no layer above $plan_partition_top_layer[some $high]"

# routing layers: signals up to M7, power straps on M7 to M9

set high {}
set straps [dict create VDD {} VSS {}]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$supply} {
        if {[dict exists $straps [$net getName]]} {
          dict lappend straps [$net getName] [$layer getName]
        }
      } elseif {[$layer getRoutingLevel] > $high_level} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $high_level} {
        lappend high [$net getName]
      }
    }
  }
}
check top_floorplan_layers [expr {[llength $high] == 0}] "no signal wire above [lindex $plan_signal_layers 1][some $high]"
dict for {name layers} $straps {
  set missing {}
  foreach layer $plan_supply_layers {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  check top_floorplan_layers [expr {[llength $missing] == 0}] "$name has shapes on [lsort -unique $layers], straps planned on $plan_supply_layers"
}

# fenced units: regions where the plan puts them, every unit cell in its group

set partition_x [lmap inst $partitions {list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]}]
set bank_top [tcl::mathfunc::max {*}[lmap inst $banks {um [[$inst getBBox] yMax]}] 0]

# mean x of the partition pins whose names match
proc pins_x {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    incr count
  }
  expr {$count ? $sum / $count : -1.0}
}
set near_x [expr {([pins_x [lindex $partitions 0] core_rst_n] + [pins_x [lindex $partitions 1] core_rst_n]) / 2}]
set far_x [expr {([pins_x [lindex $partitions 2] core_rst_n] + [pins_x [lindex $partitions 3] core_rst_n]) / 2}]
set stat_x [expr {([pins_x [lindex $partitions 0] stat_*] + [pins_x [lindex $partitions 3] stat_*]) / 2}]

proc near {a b} {
  expr {abs($a - $b) < 0.001}
}

set region_boxes [dict create]
set east_fences {}
foreach unit $plan_units {
  set region [$block findRegion $unit]
  set group [$block findGroup $unit]
  if {$region eq "NULL" || $group eq "NULL" || [llength [$region getBoundaries]] == 0} {
    check top_floorplan_fences 0 "$unit has a fence and a group"
    continue
  }
  set boxes [lmap box [$region getBoundaries] {lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}}]
  dict set region_boxes $unit [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  switch $unit {
    descriptor {
      set where "in the south strip from the west bank column to the east edge of the west region, under both pin channels"
      set ok [expr {[llength $pin_channels] == 2 && [near $x0 [lindex $pin_channels 0 0]] && [near $x1 $west_width] && $y0 >= 0 && $y1 <= $south_y}]
    }
    host {
      set where "in the west region above the template banks, west of the counters"
      set ok [expr {$x0 >= 0 && $x1 <= $west_width - $counters_width + 0.001 && $y0 >= $bank_top && $y1 <= $north_y}]
    }
    counters {
      set where [format "in the east %.0f um of the west region above the template banks" $counters_width]
      set ok [expr {[near $x1 $west_width] && [near $width $counters_width] && $y0 >= $bank_top && $y1 <= $north_y}]
    }
    repeater {
      set where "in the south strip at the east end of P1"
      set p1_east [lindex $partition_x 1 1]
      set ok [expr {$y0 >= 0 && $y1 <= $south_y && $x0 < $p1_east && $x1 >= $p1_east}]
    }
    reset_near -
    reset_far {
      set halfway [expr {$unit eq "reset_near" ? $near_x : $far_x}]
      set pair [expr {$unit eq "reset_near" ? "P0 and P1" : "P2 and P3"}]
      set where [format "%.0f x %.0f um at the top of the south strip, halfway between the reset pins of %s at x %.2f um" \
        $reset_box $reset_box $pair $halfway]
      set ok [expr {[near $y1 $south_y] && [near $width $reset_box] && [near $height $reset_box] && $x0 <= $halfway && $x1 >= $halfway}]
    }
    middle {
      set where [format "%.0f x %.0f um at the top of the north strip over the channel of P1 and P2" $middle_width $strip_fence_height]
      set ok [expr {[near $y1 $die_height] && [near $width $middle_width] && [near $height $strip_fence_height] && $y0 >= $north_y
        && $x0 <= [lindex $partition_x 1 1] && $x1 >= [lindex $partition_x 2 0]}]
    }
    relay {
      set where [format "%.0f x %.0f um at the top of the north strip, halfway between the stat pins of P0 and P3 at x %.2f um" \
        $relay_width $strip_fence_height $stat_x]
      set ok [expr {[near $y1 $die_height] && [near $width $relay_width] && [near $height $strip_fence_height] && $y0 >= $north_y
        && $x0 <= $stat_x && $x1 >= $stat_x}]
    }
    axi_port {
      set axi_low [expr {[llength $axi_pins_y] ? [tcl::mathfunc::min {*}$axi_pins_y] : -1.0}]
      set axi_high [expr {[llength $axi_pins_y] ? [tcl::mathfunc::max {*}$axi_pins_y] : -1.0}]
      set where [format "in the northeast corner of the east region, %.0f um high, over the AXI4 pins at y %.2f to %.2f um" \
        $axi_height $axi_low $axi_high]
      set ok [expr {[near $x0 $east_x] && [near $x1 $die_width] && [near $y1 $die_height] && [near $height $axi_height]
        && [llength $axi_pins_y] && $axi_low >= $y0 && $axi_high <= $y1}]
    }
  }
  if {$unit ne "axi_port" && $x1 > $east_x + 0.001} {
    lappend east_fences $unit
  }
  set ok [expr {$ok && [llength $boxes] == 1}]
  check top_floorplan_fences $ok [format "%s fence x %.2f to %.2f, y %.2f to %.2f um, %s" $unit $x0 $x1 $y0 $y1 $where]
}
check top_floorplan_fences [expr {[llength $east_fences] == 0}] "no fence in the east region but the AXI4 master's[some $east_fences]"

# unit cells by name, where the first matching pattern wins and free registers belong to no unit
set misfiled {}
set free_cells {}
set fenced_free {}
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set unit ""
  foreach {name patterns} $unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set unit $name
        break
      }
    }
    if {$unit ne ""} break
  }
  if {$unit eq ""} continue
  set group [$inst getGroup]
  if {$unit eq "free"} {
    lappend free_cells [$inst getName]
    if {$group ne "NULL"} {
      lappend fenced_free [$inst getName]
    }
  } elseif {$group eq "NULL" || [$group getName] ne $unit} {
    lappend misfiled [$inst getName]
  }
}
check top_floorplan_fences [expr {[llength $misfiled] == 0}] "every cell of a fenced unit is in its group[some $misfiled]"
check top_floorplan_fences [expr {[llength $free_cells] > 0 && [llength $fenced_free] == 0}] \
  "[llength $free_cells] host port registers kept out of the fences are in no group[some $fenced_free]"

if {$stage ne "floorplan"} {
  set outside {}
  set intruders {}
  foreach inst $cells {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set group [$inst getGroup]
    set unit [expr {$group eq "NULL" ? "" : [$group getName]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name boxes} $region_boxes {
      set inside 0
      set within 0
      foreach fence $boxes {
        lassign $fence x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set inside 1
        }
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          set within 1
        }
      }
      if {$name eq $unit && !$within} {
        lappend outside [$inst getName]
      }
      if {$name ne $unit && $inside} {
        lappend intruders [$inst getName]
      }
    }
  }
  check top_floorplan_fences [expr {[llength $outside] == 0}] "every cell of a fence group inside its fence[some $outside]"
  check top_floorplan_fences [expr {[llength $intruders] == 0}] "no other cell inside a fence[some $intruders]"

  # units whose place the plan fixes without a fence, by their registers
  set units {
    {u_dispatch.credit_returned_q*} south "credit return registers"
    {u_dispatch.ingress_*} west "ingress registers"
    {u_dispatch.template_q*} south "template register bits"
    {u_line_collect.*} north "line collection registers"
  }
  foreach {pattern region label} $units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set stray {}
    foreach inst $cells {
      if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
      if {$region eq "south" && [um [$box yMax]] > $south_y} {
        lappend stray [$inst getName]
      }
    }
    if {$count == 0} {
      check top_floorplan_regions 0 "$label ($pattern) found"
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    switch $region {
      south {
        set ok [expr {[llength $stray] == 0}]
        set where "all in the south strip[some $stray]"
      }
      west {
        set ok [expr {$x < $west_width && $y >= $south_y && $y < $north_y}]
        set where "centred in the west region"
      }
      north {
        set ok [expr {$y >= $north_y}]
        set where "centred in the north strip"
      }
    }
    check top_floorplan_regions $ok [format "%d %s %s, mean at %.1f %.1f um" $count $label $where $x $y]
  }

  # each half of the template register stands under the pair of bank columns that it reads
  set strays {}
  set count 0
  foreach inst $cells {
    if {![regexp {^u_dispatch\.template_q\\?\[(\d+)\\?\]} [$inst getName] -> bit] || ![[$inst getMaster] isSequential]} continue
    incr count
    set column [expr {$bit / 64}]
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {![dict exists $pair_spans $column] || $x < [lindex [dict get $pair_spans $column] 0] || $x > [lindex [dict get $pair_spans $column] 1]} {
      lappend strays [$inst getName]
    }
  }
  check top_floorplan_regions [expr {$count == 256 && [llength $strays] == 0}] \
    "$count template register bits each under the pair of bank columns that it reads[some $strays]"
}

# scan: chains of the plan through every scan flop, scan_en through a buffer tree

if {$stage ne "floorplan"} {
  # pins that a net finally drives through buffers and inverters, and the nets on the way
  proc sinks {net} {
    global tree_nets
    lappend tree_nets $net
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[sinks [$output getNet]]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    return $found
  }

  proc ports_reached {net} {
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[ports_reached [$output getNet]]
          }
        }
      }
    }
    return $found
  }

  # the clock port behind a clock pin, through clock gates and buffers
  proc clock_root {iterm} {
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return "" }
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq ""} { return "" }
      set iterm [$driver findITerm CLK]
      if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
      if {$iterm eq "NULL"} { return "" }
    }
  }

  set tree_nets {}
  set enabled {}
  foreach iterm [sinks [[$block findBTerm scan_en] getNet]] {
    dict lappend enabled [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  set scan_enable_nets $tree_nets
  set plain {}
  set scan_flops {}
  set off_enable {}
  foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
      lappend scan_flops $inst
      if {![dict exists $enabled [$inst getName]] || "SE" ni [dict get $enabled [$inst getName]]} {
        lappend off_enable [$inst getName]
      }
    } elseif {[string match ICG* $name]} {
      if {![dict exists $enabled [$inst getName]] || "SE" ni [dict get $enabled [$inst getName]]} {
        lappend off_enable [$inst getName]
      }
    } elseif {[$master isSequential]} {
      lappend plain [$inst getName]
    }
  }
  check top_floorplan_scan [expr {[llength $plain] == 0}] "every one of [llength $scan_flops] flops is a scan flop[some $plain]"
  check top_floorplan_scan [expr {[llength $off_enable] == 0}] "every scan flop and clock gate takes scan_en at SE[some $off_enable]"

  # fan-out is held to the flow's limit after placement repair; clock nets wait for the clock tree
  if {$stage eq "dpl"} {
    set over {}
    set worst 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set loads 0
      set clock_loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr clock_loads
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          incr loads
        }
      }
      if {$loads == $clock_loads} continue
      set worst [expr {max($worst, $loads)}]
      if {$loads > $scan_fanout} {
        lappend over "[$net getName] ($loads)"
      }
    }
    set tree_over {}
    foreach net $scan_enable_nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > $scan_fanout} {
        lappend tree_over "[$net getName] ($loads)"
      }
    }
    check top_floorplan_scan [expr {[llength $scan_enable_nets] > 1 && [llength $tree_over] == 0}] \
      "scan_en reaches [dict size $enabled] cells through [llength $scan_enable_nets] nets, none over $scan_fanout loads[some $tree_over]"
    check top_floorplan_scan [expr {[llength $over] == 0}] "no signal net other than a clock over $scan_fanout loads, worst $worst[some $over]"
  }

  if {$stage ne "scan"} {
    # partition chain c of partition p is top chain 8p + c
    set broken {}
    foreach inst $partitions {
      regexp {(\d+)$} [$inst getName] -> partition
      for {set chain 0} {$chain < 8} {incr chain} {
        set top_chain [expr {8 * $partition + $chain}]
        set tree_nets {}
        set reached [lmap iterm [sinks [[$block findBTerm "scan_in\[$top_chain\]"] getNet]] {
          list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        set ports [expr {$out_net eq "NULL" ? {} : [ports_reached $out_net]}]
        if {$reached ne [list [list [$inst getName] "scan_in\[$chain\]"]] || "scan_out\[$top_chain\]" ni $ports} {
          lappend broken $top_chain
        }
      }
    }
    check top_floorplan_scan [expr {[llength $broken] == 0}] "chains 0 to 31 run from scan_in through their partition to scan_out[some $broken]"

    # the top's own chains, one clock each, never ending on a synchronizer's first stage
    set on_chain 0
    foreach {chain clock} $plan_chains {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
      set clocks {}
      set last ""
      while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set tree_nets {}
        set next {}
        foreach iterm [sinks $net] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next $iterm
          }
        }
        if {[llength $next] != 1} break
        set last [[lindex $next 0] getInst]
        lappend clocks [clock_root [$last findITerm CLK]]
        set net [[$last findITerm QN] getNet]
        incr length
      }
      set reached [expr {$net eq "NULL" ? {} : [ports_reached $net]}]
      set clocks [lsort -unique $clocks]
      check top_floorplan_scan [expr {"scan_out\[$chain\]" in $reached && $length > 0}] "chain $chain: $length flops from scan_in\[$chain\] to $reached"
      check top_floorplan_scan [expr {$clocks eq $clock}] "chain $chain clocked by $clock alone ($clocks)"
      set tail [expr {$last eq "" ? "" : [$last getName]}]
      check top_floorplan_scan [expr {$tail ne "" && ![regexp {sync\.(stage1|chain\\?\[0\\?\])} $tail]}] "chain $chain ends on $tail, no synchronizer's first stage"
      incr on_chain $length
    }
    check top_floorplan_scan [expr {$on_chain == [llength $scan_flops]}] "$on_chain of [llength $scan_flops] scan flops on the top's chains"
  }
}

finish
