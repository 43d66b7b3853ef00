# place of a cell's input pins on a net, as {x y iterm}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $x $y $iterm]
  }
  return $loads
}

proc loads_middle {loads} {
  set count [llength $loads]
  list [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double($count))}]
}

proc place_cell_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# how far a point stands outside a region's boxes, in database units (0 inside)
proc outside_region {region x y} {
  set distance ""
  foreach box [$region getBoundaries] {
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$distance eq "" || $dx + $dy < $distance} {
      set distance [expr {$dx + $dy}]
    }
  }
  return $distance
}

# The tree builder puts its cells on legal sites, and a cell of no group has none inside a fence, so the
# AXI4 master's leaf and branch buffers stood on its west edge, 60 to 80 um from their loads (113 ps of
# clock slew at SS). A tree buffer that stands within reach um of a fence that holds the middle of its
# loads moves there and joins the fence, leaves first, so that a branch follows its leaves. Returns the
# count.
proc clock_cells_into_fences {roots reach} {
  global dbu
  set nets {}
  foreach root $roots {
    lappend nets {*}[clock_nets_below $root]
  }
  set moved 0
  foreach net [lreverse $nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set loads [net_loads $net]
    if {![llength $loads]} continue
    lassign [loads_middle $loads] x y
    set group [region_group_at $x $y]
    if {$group eq "NULL"} continue
    set box [$inst getBBox]
    set here [outside_region [$group getRegion] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$here > $reach * $dbu} continue
    place_cell_at $inst $x $y
    move_to_group $inst $group
    incr moved
  }
  return $moved
}

# where a buffer between a driver at (x y) and its loads stands so that the way to it and the way beyond
# it are about equal: on the line from the middle of its loads to the driver, never farther from the
# driver than that middle
proc balanced_place {buffer x y} {
  set loads [net_loads [[$buffer findITerm Y] getNet]]
  lassign [loads_middle $loads] cx cy
  set spread [tcl::mathfunc::max {*}[lmap load $loads {expr {abs([lindex $load 0] - $cx) + abs([lindex $load 1] - $cy)}}]]
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$distance <= $spread} {
    return [list $cx $cy]
  }
  set share [expr {($distance - $spread) / (2.0 * $distance)}]
  list [expr {round($cx + $share * ($x - $cx))}] [expr {round($cy + $share * ($y - $cy))}]
}

proc output_place {inst} {
  set iterm [clock_output $inst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# the template banks' buffers stay beside their clock pins
proc movable_clock_buffer {inst} {
  regexp {^(clkbuf_|clock_leaf_copy_|clock_slew_copy_|clock_gate_driver_|clock_repeater_)} [$inst getName]
}

# the worst late slew at the loads of a net, in ps
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# a copy of a clock buffer takes the half of its loads beyond the median of their longer side, and each
# of the two stands between its feed and its half
# the next number after counter whose cell name is free, since a later stage counts again from zero
proc free_index {prefix counter} {
  upvar #0 $counter index
  incr index
  while {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return $index
}

set clock_copies 0
proc copy_clock_buffer {buffer} {
  global block clock_copies
  set net [[$buffer findITerm Y] getNet]
  set loads [net_loads $net]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  free_index clock_slew_copy clock_copies
  set copy [odb::dbInst_create $block [$buffer getMaster] "clock_slew_copy_$clock_copies"]
  set feed [[$buffer findITerm A] getNet]
  [$copy findITerm A] connect $feed
  set output [odb::dbNet_create $block "clock_slew_copy_${clock_copies}_net"]
  $output setSigType CLOCK
  [$copy findITerm Y] connect $output
  foreach load [lrange $sorted $half end] {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $output
  }
  # a buffer on a port's own net stands for its feed's place
  set feeder [$feed getFirstOutput]
  set source [expr {$feeder eq "NULL" ? [$buffer getLocation] : [output_place [$feeder getInst]]}]
  foreach inst [list $buffer $copy] {
    place_cell_at $inst {*}[balanced_place $inst {*}$source]
  }
  return $copy
}

proc copyable_clock_buffer {inst} {
  regexp {^(clkbuf_|clock_leaf_copy_|clock_slew_copy_|clock_gate_driver_|clock_repeater_)} [$inst getName]
}

# the loads of a cell that stand over reach um from it take a strong buffer of their own, between the cell
# and them
set clock_repeaters 0
proc repeat_far_loads {inst reach buffer} {
  global clock_repeaters dbu
  lassign [output_place $inst] x y
  set far [lmap load [net_loads [[clock_output $inst] getNet]] {
    expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y) > $reach * $dbu ? $load : [continue]}
  }]
  lassign [loads_middle $far] cx cy
  set spread [tcl::mathfunc::max {*}[lmap load $far {expr {abs([lindex $load 0] - $cx) + abs([lindex $load 1] - $cy)}}]]
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  set share [expr {$distance > $spread ? ($distance - $spread) / (2.0 * $distance) : 0.0}]
  set location [list [expr {($cx + $share * ($x - $cx)) / double($dbu)}] [expr {($cy + $share * ($y - $cy)) / double($dbu)}]]
  set pins [lmap load $far {get_pins "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}]
  free_index clock_repeater clock_repeaters
  get_full_name [insert_buffer -load_pins $pins -buffer_cell $buffer -location $location \
    -buffer_name clock_repeater_$clock_repeaters -net_name clock_repeater_net_$clock_repeaters]
}

# a strong buffer behind a clock gate drives what the gate drove, between the gate and its loads
set gate_drivers 0
proc drive_clock_gate {gate buffer} {
  global gate_drivers dbu
  set net [[$gate findITerm GCLK] getNet]
  set loads [net_loads $net]
  lassign [loads_middle $loads] cx cy
  lassign [output_place $gate] x y
  set spread [tcl::mathfunc::max {*}[lmap load $loads {expr {abs([lindex $load 0] - $cx) + abs([lindex $load 1] - $cy)}}]]
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  set share [expr {$distance > $spread ? ($distance - $spread) / (2.0 * $distance) : 0.0}]
  set location [list [expr {($cx + $share * ($x - $cx)) / double($dbu)}] [expr {($cy + $share * ($y - $cy)) / double($dbu)}]]
  free_index clock_gate_driver gate_drivers
  insert_buffer -net [$net getName] -buffer_cell $buffer -location $location \
    -buffer_name clock_gate_driver_$gate_drivers -net_name clock_gate_driver_net_$gate_drivers
}

# Every net of the clock trees whose loads see more slew at the slow corner than the aims, on the estimates
# that the estimate command gives, is mended by the first of these that applies. Over the first aim, a
# clock gate takes the next cell of gate_cells and a tree buffer the strong buffer; the clock buffers have
# the same input cap at every size, so a stronger cell costs its feed nothing. Over the second, tree
# buffers that stand over reach um from the driver move towards it, as far as their own loads allow, a
# tree buffer whose loads stand together moves towards them, a strong tree buffer shares its loads with a
# copy, unless its feed is a gate over that aim, which the copy would load further, and loads over reach
# um away take a strong buffer of their own. Over the third, the strongest gate drives a strong buffer,
# which drives its loads: that puts a tree level between the gate and its registers, which costs its
# enable the buffer's delay. Without an estimate command the first round reads the parasitics at hand.
# Returns the counts.
proc repair_clock_slew {roots aims reach gate_cells strong_buffer rounds estimate} {
  global dbu
  lassign $aims size_aim move_aim gate_aim
  set sized 0
  set moved 0
  set copied 0
  set driven 0
  set repeated 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {$round > 0 || $estimate ne ""} {
      uplevel #0 $estimate
    }
    set nets {}
    foreach root $roots {
      lappend nets {*}[clock_nets_below $root]
    }
    set worst {}
    foreach net $nets {
      if {[$net getFirstOutput] ne "NULL"} {
        dict set worst [$net getName] [net_worst_slew $net]
      }
    }
    set changed 0
    foreach net $nets {
      if {![dict exists $worst [$net getName]]} continue
      set slew [dict get $worst [$net getName]]
      if {$slew <= $size_aim} continue
      set inst [[$net getFirstOutput] getInst]
      set master [[$inst getMaster] getName]
      set gate [lsearch -exact $gate_cells $master]
      if {$gate >= 0 && $gate + 1 < [llength $gate_cells]} {
        replace_cell [$inst getName] [lindex $gate_cells [expr {$gate + 1}]]
        incr sized
        incr changed
        continue
      }
      if {$gate < 0 && ([movable_clock_buffer $inst] || [string match macro_clock_buffer_* [$inst getName]])
          && $master ne $strong_buffer} {
        replace_cell [$inst getName] $strong_buffer
        incr sized
        incr changed
        continue
      }
      if {$slew <= $move_aim} continue
      lassign [output_place $inst] x y
      set far 0
      foreach load [net_loads $net] {
        lassign $load load_x load_y iterm
        set buffer [$iterm getInst]
        if {abs($load_x - $x) + abs($load_y - $y) <= $reach * $dbu || ![movable_clock_buffer $buffer]} continue
        lassign [balanced_place $buffer $x $y] new_x new_y
        if {abs($new_x - $x) + abs($new_y - $y) < abs($load_x - $x) + abs($load_y - $y) - $dbu} {
          place_cell_at $buffer $new_x $new_y
          incr far
        }
      }
      if {$far} {
        incr moved $far
        incr changed
        continue
      }
      set loads [net_loads $net]
      set xs [lmap load $loads {lindex $load 0}]
      set ys [lmap load $loads {lindex $load 1}]
      set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set far [tcl::mathfunc::max {*}[lmap load $loads {expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}}]]
      # a tree buffer whose loads stand together far from it moves towards them, as far as its feed allows
      if {[movable_clock_buffer $inst] && 2 * $spread < $far} {
        set feeder [[[$inst findITerm A] getNet] getFirstOutput]
        if {$feeder ne "NULL"} {
          lassign [balanced_place $inst {*}[output_place [$feeder getInst]]] new_x new_y
          lassign [loads_middle $loads] cx cy
          if {abs($new_x - $cx) + abs($new_y - $cy) < abs($x - $cx) + abs($y - $cy) - 2 * $dbu} {
            place_cell_at $inst $new_x $new_y
            incr moved
            incr changed
            continue
          }
        }
      }
      if {$gate < 0 && [copyable_clock_buffer $inst] && [llength $loads] > 1 && 2 * $spread >= $far} {
        set feed [[$inst findITerm A] getNet]
        set feeder [$feed getFirstOutput]
        if {$feeder eq "NULL" || ![string match ICG* [[[$feeder getInst] getMaster] getName]]
            || [dict get $worst [$feed getName]] <= $move_aim} {
          copy_clock_buffer $inst
          incr copied
          incr changed
          continue
        }
      }
      if {$gate >= 0} {
        if {$slew > $gate_aim} {
          drive_clock_gate $inst $strong_buffer
          incr driven
          incr changed
        }
      } elseif {$far > $reach * $dbu && ([copyable_clock_buffer $inst] || [string match clock_root_* [$inst getName]])} {
        puts "clock slew round $round: [repeat_far_loads $inst $reach $strong_buffer] for the far loads of [$inst getName]"
        incr repeated
        incr changed
      }
    }
    puts "clock slew round $round: $changed nets changed"
    if {!$changed} break
  }
  return [list $sized $moved $copied $driven $repeated]
}

# nets of the clock trees with loads over aim ps, worst first, for the log
proc report_clock_slew {roots aim estimate} {
  uplevel #0 $estimate
  set over {}
  foreach root $roots {
    foreach net [clock_nets_below $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set worst [net_worst_slew $net]
      if {$worst > $aim} {
        lappend over [list $worst [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [llength [net_loads $net]]]
      }
    }
  }
  foreach item [lsort -real -decreasing -index 0 $over] {
    puts [format "clock slew over %.0f ps: %.1f ps on %s from %s (%s), %d loads" $aim {*}$item]
  }
  return [llength $over]
}

# Nets of buffer drivers whose loads are still slower than limit (ps) split in two: the half of the loads
# along the wider side of their box moves to a copy of the driver, fed as the driver is. Parasitics must be up to date. Returns the copies.
proc split_slow_clock_nets {nets limit prefix} {
  set block [ord::get_db_block]
  set copies {}
  set index 0
  foreach net $nets {
    lassign [clock_net_ends $net] driver loads
    if {$driver eq "" || [llength $loads] < 2 || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst <= $limit} continue
    # a port's net takes two clock buffers at most, since the port's driving cell in the constraints is a
    # BUFx4, and with three its net reads 64.9 ps at SS
    set feed [[$driver findITerm A] getNet]
    set feed_loads [llength [lsearch -all [lmap iterm [$feed getITerms] {$iterm isInputSignal}] 1]]
    if {[llength [$feed getBTerms]] > 0 && $feed_loads >= 2} {
      puts [format "clock split of %s skipped: its feed is a port's net with two loads, %.1f ps at its loads" [$net getName] $worst]
      continue
    }
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    lassign [$driver getLocation] driver_x driver_y
    set here [expr {$axis ? $driver_y : $driver_x}]
    # the half farther from the driver moves
    set sorted [lsort -real -index 1 [lmap iterm $loads {
      list $iterm [expr {abs([lindex [[$iterm getInst] getLocation] $axis] - $here)}]
    }]]
    set moving [lmap item [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $item 0}]
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block [$driver getMaster] ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_${index}_net]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach iterm $moving {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $output
    }
    # halfway to that half's centre, since the feed's wire reaches the copy as well
    $copy setLocation [expr {($driver_x + $sum_x / [llength $moving]) / 2}] [expr {($driver_y + $sum_y / [llength $moving]) / 2}]
    $copy setPlacementStatus PLACED
    puts [format "clock split of %s: %d of its %d loads to %s, %.1f ps at its loads" [$net getName] [llength $moving] \
      [llength $loads] [$copy getName] $worst]
    lappend copies $copy
  }
  return $copies
}
