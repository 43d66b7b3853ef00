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

# the point a distance along the way from (x0 y0) to (x1 y1) that runs along x first, or along y first
proc along_way {x0 y0 x1 y1 first distance} {
  if {$first eq "y"} {
    lassign [along_way $y0 $x0 $y1 $x1 x $distance] y x
    return [list $x $y]
  }
  set leg [expr {abs($x1 - $x0)}]
  if {$distance <= $leg} {
    return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
  }
  set rest [expr {$distance - $leg}]
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
}

# trunk buffers in equal steps of at most trunk_pitch on that way, short of its end; returns the net that
# reaches the end. A run that leaves a shared net takes its first buffer lead um from the start, if lead is
# given, and the equal steps after it, so that the shared net reaches no farther than that.
proc trunk_run {name input x0 y0 x1 y1 first {lead 0}} {
  global trunk_buffer trunk_pitch
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $trunk_pitch)))}]
  set marks {}
  for {set index 1} {$index < $steps} {incr index} {
    lappend marks [expr {$length * $index / $steps}]
  }
  if {$lead > 0 && $length > $lead && (![llength $marks] || [lindex $marks 0] > $lead)} {
    set steps [expr {max(1, int(ceil(($length - $lead) / $trunk_pitch)))}]
    set marks [list $lead]
    for {set index 1} {$index < $steps} {incr index} {
      lappend marks [expr {$lead + ($length - $lead) * $index / $steps}]
    }
  }
  set net $input
  set index 0
  foreach mark $marks {
    incr index
    lassign [along_way $x0 $y0 $x1 $y1 $first $mark] x y
    set buffer [clock_buffer ${name}_$index $trunk_buffer $x $y $net]
    set net [[$buffer findITerm Y] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  return $net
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

# takes up to count delay buffers from in front of a tap, nearest first; returns how many it took
proc undelay_tap {tap count} {
  global block
  set input [$tap findITerm A]
  set taken 0
  while {$taken < $count} {
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {![string match "[$tap getName]_delay_*" [$driver getName]]} break
    set net [$input getNet]
    set feed [[$driver findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $input connect $feed
    incr taken
  }
  return $taken
}

# the latest register clock arrival on a net, or nothing
proc net_latest {net} {
  set latest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
    set time [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

# the clock cells that a net drives, with their clock input pin
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      lappend children $inst
    }
  }
  return $children
}

proc clock_output {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc clock_input {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# the least and the most delay that the registers below a cell need (those within tolerance of the latest
# need none)
proc early_by {inst latest tolerance} {
  set net [[clock_output $inst] getNet]
  set least ""
  set most ""
  set own [net_latest $net]
  if {$own ne ""} {
    set least [expr {max(0.0, $latest - $tolerance - $own)}]
    set most $least
  }
  foreach child [clock_children $net] {
    lassign [early_by $child $latest $tolerance] below above
    if {$least eq "" || $below < $least} {
      set least $below
    }
    if {$most eq "" || $above > $most} {
      set most $above
    }
  }
  if {$least eq ""} {
    set least 0.0
    set most 0.0
  }
  # a clock gate takes the most that its registers need, where they differ by no more than the tolerance, so
  # that no delay stands between the gate and its registers to cost its enable
  set need $least
  if {[string match ICG* [[$inst getMaster] getName]] && $most - $least <= $tolerance} {
    set need $most
  }
  dict set ::clock_need $inst $need
  return [list $least $most]
}

# Registers below a root that come over tolerance ps before its latest take delay buffers, each delay as high
# in the tree as every register below it allows, so that a clock gate takes the delay that its registers
# share; returns how many
proc pad_early_leaves {root tolerance round} {
  global delay_buffer delay_buffer_ps
  set net [[$root findITerm Y] getNet]
  set latest ""
  foreach below [clock_nets_below $net] {
    set time [net_latest $below]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  set ::clock_need {}
  early_by $root $latest $tolerance
  set added 0
  set queue [lmap child [clock_children $net] {list $child 0.0}]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry inst above
    set need [dict get $::clock_need $inst]
    set count [expr {int(($need - $above) / $delay_buffer_ps + 0.5)}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$inst getName]/[[[clock_input $inst] getMTerm] getName]] \
        -buffer_name clock_pad_[$root getName]_${round}_$added -net_name clock_pad_net_[$root getName]_${round}_$added
      incr added
    }
    set given [expr {$above + $count * $delay_buffer_ps}]
    foreach child [clock_children [[clock_output $inst] getNet]] {
      lappend queue [list $child $given]
    }
  }
  return $added
}

# a clock gate that drives one buffer, which drives only clock cells, drives those cells itself
proc collapse_below_gate {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    return 0
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return 0
  }
  set below [[$buffer findITerm Y] getNet]
  set moved [lmap iterm [$below getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $moved] != [llength [clock_children $below]]} {
    return 0
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  foreach iterm $moved {
    $iterm connect $net
  }
  return 1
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

# A leaf net of more than loads sinks that spread over more than limit um (half-perimeter), of more than
# twice loads sinks, or of any sinks that spread over twice limit, is shared with a copy of its buffer: the sinks are cut at the median of the longer side, each half goes to one buffer at the
# middle of its sinks, and a half that is still too large is cut again. Returns the number of copies.
set leaf_copies 0
proc split_long_leaf {buffer limit loads depth} {
  global block dbu
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL" || [[$buffer findITerm A] getNet] eq "NULL"} {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $x $y $iterm]
  }
  if {[llength $sinks] < 2 || $depth <= 0} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spread [expr {($width + $height) / double($dbu)}]
  set count [llength $sinks]
  if {!($spread > $limit && $count > $loads) && $count <= 2 * $loads && $spread <= 2 * $limit} {
    return 0
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  global leaf_copies
  incr leaf_copies
  set copy [odb::dbInst_create $block [$buffer getMaster] "clock_leaf_copy_$leaf_copies"]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set output [odb::dbNet_create $block "clock_leaf_copy_${leaf_copies}_net"]
  $output setSigType CLOCK
  [$copy findITerm Y] connect $output
  foreach sink [lrange $sorted $half end] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $output
  }
  foreach inst [list $buffer $copy] part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
  return [expr {1 + [split_long_leaf $buffer $limit $loads [expr {$depth - 1}]] + [split_long_leaf $copy $limit $loads [expr {$depth - 1}]]}]
}
