# the tree builder would put the SRAMs on a tree of their own, clocked apart from the registers, so
# their clock pins leave the clock net while the tree is built and join a register leaf net after it

proc detach_macro_clocks {pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "spe_scatter"} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $pin_names && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# a net is ungated when buffers and inverters alone lead from it back to a port
proc ungated_clock_net {net} {
  global ungated_nets
  set name [$net getName]
  if {[info exists ungated_nets($name)]} {
    return $ungated_nets($name)
  }
  set ungated_nets($name) 0
  if {[llength [$net getBTerms]] > 0} {
    set ungated_nets($name) 1
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set ungated_nets($name) [ungated_clock_net [$input getNet]]
      }
    }
  }
  return $ungated_nets($name)
}

# each macro gets a buffer of its own beside its clock pin, fed from the tree above the nearest ungated
# leaf buffer (one that drives flops); levels counts the buffers between that feed and the leaf net, and
# 1 clocks the macro with the registers around it
# gap is the distance from the macro's edge to the buffer and keep_out the macros' halo; a buffer never
# shares a supply rail with another; with per_pin each clock pin of a macro gets a buffer of its own
proc hang_macro_clocks {detached levels {gap 2.0} {keep_out 0.0} {per_pin 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach name [lsort -unique [lmap item $detached {[lindex $item 1] getName}]] {
    foreach net [clock_nets_below [$block findNet $name]] {
      set flops 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          incr flops
        }
      }
      if {$flops == 0 || ![ungated_clock_net $net]} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend leaves [list [$iterm getInst] $x $y]
        }
      }
    }
  }
  if {![llength $leaves]} {
    error "no ungated leaf buffer of the clock tree to hang the macros on"
  }

  set pins {}
  foreach item $detached {
    set iterm [lindex $item 0]
    dict lappend pins [expr {$per_pin ? $iterm : [$iterm getInst]}] $iterm
  }
  set index 0
  set placed {}
  dict for {key iterms} $pins {
    set macro [[lindex $iterms 0] getInst]
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_buffer leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_buffer
        set best_distance $distance
      }
    }

    set feed [[$best findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set feed [[[$iterm getInst] findITerm A] getNet]
        }
      }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }

    # beside the pin, outside the macro; legalization finds the site
    set outline [$macro getBBox]
    set step [expr {round($gap * $dbu)}]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    if {$x - [$outline xMin] < [$outline xMax] - $x} {
      set x [expr {[$outline xMin] - $width - $step}]
    } else {
      set x [expr {[$outline xMax] + $step}]
    }
    set y [expr {min($y, [$outline yMax] - $height)}]
    # a spot off the rows (a channel between macro columns) moves on, away from the macro, to the next
    # row and as far into it as the gap reaches past the keep-out
    set west [expr {$x < [$outline xMin]}]
    set segments {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] <= $y && $y < [$box yMax]} {
        lappend segments [list [$box xMin] [$box xMax]]
      }
    }
    set inside 0
    foreach segment $segments {
      lassign $segment x0 x1
      if {$x0 <= $x && $x + $width <= $x1} {
        set inside 1
      }
    }
    if {!$inside} {
      set best_x ""
      foreach segment $segments {
        lassign $segment x0 x1
        if {$west && $x1 <= $x + $width} {
          set candidate [expr {$x1 - $width - round(($gap - $keep_out) * $dbu)}]
          if {$best_x eq "" || $candidate > $best_x} { set best_x $candidate }
        } elseif {!$west && $x0 >= $x} {
          set candidate [expr {$x0 + round(($gap - $keep_out) * $dbu)}]
          if {$best_x eq "" || $candidate < $best_x} { set best_x $candidate }
        }
      }
      if {$best_x ne ""} {
        set x $best_x
      }
    }
    # three rows apart from every buffer placed before it within three widths, so that no rail feeds two
    set moved 1
    while {$moved} {
      set moved 0
      foreach other $placed {
        lassign $other other_x other_y
        if {abs($other_x - $x) < 3 * $width && abs($other_y - $y) < 3 * $height} {
          set y [expr {$other_y - 3 * $height}]
          set moved 1
        }
      }
    }
    lappend placed [list $x $y]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "macro clock of %s from %s, %.1f um from leaf buffer %s" [$macro getName] [$feed getName] \
      [expr {$best_distance / double($dbu)}] [$best getName]]
    incr index
  }
}

# every net of the tree below a root net, through buffers, inverters and clock gates
proc clock_nets_below {root} {
  set found [list $root]
  set seen [dict create [$root getName] 1]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        set net [$output getNet]
        if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $seen [$net getName]]} {
          dict set seen [$net getName] 1
          lappend found $net
        }
      }
    }
  }
  return $found
}
