# a clock buffer at x y (um), fed from a net; its output net is new, named NAME_net, since a net that bears an
# instance's name loses its parasitics where a SPEF reader takes NET:NODE for an instance's pin
proc clock_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# count buffers of delay in front of a tap, each beside it
proc delay_tap {tap count round} {
  global delay_buffer dbu
  lassign [$tap getLocation] x y
  set input [$tap findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    $input disconnect
    set buffer [clock_buffer "[$tap getName]_delay_${round}_$index" $delay_buffer \
      [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}] $net]
    $input connect [[$buffer findITerm Y] getNet]
  }
}

# register clock pins behind a buffer, through buffers, inverters and clock gates
proc tap_registers {tap} {
  set pins {}
  foreach net [clock_nets_below [[$tap findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]
          && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# latest clock arrival at the registers behind a tap, in ps
proc latest_arrival {pins} {
  set latest 0.0
  foreach name $pins {
    set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $latest
}

# a block's own clock tree delay at the slew at its pin, from the max_clock_tree_path table of its view
proc block_tree_delay {view pin slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set pin_start [string first "pin(\"$pin\")" $text]
  if {$pin_start < 0} {
    set pin_start [string first "pin($pin)" $text]
  }
  set pattern {max_clock_tree_path;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"}
  if {$pin_start < 0 || ![regexp -start $pin_start $pattern $text -> template values]} {
    error "$view has no max_clock_tree_path at $pin"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $template]
  regexp $pattern $text -> slews
  set slews [split [string map {" " ""} $slews] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
  set s0 [lindex $slews [expr {$index - 1}]]
  set s1 [lindex $slews $index]
  set v0 [lindex $values [expr {$index - 1}]]
  set v1 [lindex $values $index]
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}
