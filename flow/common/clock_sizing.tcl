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

# A net whose wire, from its driver to the loads' centre and half their spread, would run more than
# max_distance (um) gets a chain of repeaters of the driver's master, evenly spaced on the way, the last at
# the loads' centre. Returns the repeaters.
proc repeat_far_clock_loads {nets max_distance prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeaters {}
  set index 0
  foreach net $nets {
    lassign [clock_net_ends $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    set load_x 0
    set load_y 0
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr load_x $x
      incr load_y $y
      lappend xs $x
      lappend ys $y
    }
    set load_x [expr {$load_x / [llength $loads]}]
    set load_y [expr {$load_y / [llength $loads]}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [$driver getLocation] x y
    set leg [expr {abs($load_x - $x)}]
    set length [expr {$leg + abs($load_y - $y)}]
    set steps [expr {int(ceil(($length + $spread / 2.0) / $dbu / $max_distance))}]
    if {$steps < 2} continue
    foreach iterm $loads {
      $iterm disconnect
    }
    set input $net
    for {set step 1} {$step < $steps} {incr step} {
      set along [expr {$length * $step / ($steps - 1.0)}]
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
    foreach iterm $loads {
      $iterm connect $input
    }
    puts [format "clock repeaters on %s: %d over %.1f um from %s to %d loads" [$net getName] [expr {$steps - 1}] \
      [expr {$length / double($dbu)}] [$driver getName] [llength $loads]]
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
