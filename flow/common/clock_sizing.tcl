# a clock net's driver and its input loads, from the database
proc clock_net_ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  list $driver $loads
}

# loads in groups of at most spread (um, half-perimeter of their box), split in halves along the wider side
proc clock_load_groups {loads spread} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || $width + $height <= $spread * $dbu} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  concat [clock_load_groups [lmap item [lrange $sorted 0 $half-1] {lindex $item 0}] $spread] \
    [clock_load_groups [lmap item [lrange $sorted $half end] {lindex $item 0}] $spread]
}

# A net whose loads spread over more than max_distance (um) is split into groups, and each group whose wire
# from the driver would run more than max_distance takes a chain of repeaters of the driver's master, one
# every max_distance at most, the last at the group's centre. Returns the repeaters.
proc repeat_far_clock_loads {nets max_distance prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeaters {}
  set index 0
  foreach net $nets {
    lassign [clock_net_ends $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    lassign [$driver getLocation] x y
    set groups [clock_load_groups $loads $max_distance]
    foreach group $groups {
      set load_x 0
      set load_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] at_x at_y
        incr load_x $at_x
        incr load_y $at_y
      }
      set load_x [expr {$load_x / [llength $group]}]
      set load_y [expr {$load_y / [llength $group]}]
      set leg [expr {abs($load_x - $x)}]
      set length [expr {$leg + abs($load_y - $y)}]
      if {[llength $groups] == 1 && $length <= $max_distance * $dbu} continue
      set count [expr {max(1, int(ceil($length / double($dbu) / $max_distance)))}]
      foreach iterm $group {
        $iterm disconnect
      }
      set input $net
      for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / double($count)}]
        if {$along <= $leg} {
          set at_x [expr {$x + ($load_x > $x ? $along : -$along)}]
          set at_y $y
        } else {
          set at_x $load_x
          set at_y [expr {$y + ($load_y > $y ? $along - $leg : $leg - $along)}]
        }
        set repeater [odb::dbInst_create $block [$driver getMaster] ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_${index}_net]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $input
        [$repeater findITerm Y] connect $output
        $repeater setLocation [expr {round($at_x)}] [expr {round($at_y)}]
        $repeater setPlacementStatus PLACED
        lappend repeaters $repeater
        set input $output
        incr index
      }
      foreach iterm $group {
        $iterm connect $input
      }
      puts [format "clock repeaters on %s: %d over %.1f um from %s to %d of its %d loads" [$net getName] $count \
        [expr {$length / double($dbu)}] [$driver getName] [llength $group] [llength $loads]]
    }
  }
  return $repeaters
}

# Clock drivers whose loads see an edge slower than limit (ps, the worst of the loaded corners) move up
# one size in sizes, which runs from small to large. Parasitics must be estimated before each round.
proc size_clock_drivers {nets limit sizes} {
  set resized 0
  foreach net $nets {
    lassign [clock_net_ends $net] driver loads
    if {$driver eq ""} continue
    set at [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$at < 0 || $at == [llength $sizes] - 1} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst > $limit} {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */[lindex $sizes $at+1]] 0]
      puts [format "clock driver %s to %s, %.1f ps at its loads" [$driver getName] [lindex $sizes $at+1] $worst]
      incr resized
    }
  }
  return $resized
}
