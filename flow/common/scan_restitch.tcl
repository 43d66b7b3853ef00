# chains are stitched again after the clock tree so that neighbours on a chain share their leaf buffer
# and the scan wire needs no hold buffer; the chains on this clock keep their ends and equal lengths,
# and a tail that matches tail_exclude swaps with the flop before it. The order is either the tree's own,
# depth first, or the placed chains' order of the leaf buffers, which keeps chain ends where they were
proc restitch_by_clock_tree {clock_port buffer order_by {tail_exclude ""}} {
  set block [ord::get_db_block]

  # chain ends as the placement left them
  set heads {}
  set firsts {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set port [scan_source_port $net]
    if {[regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
      dict set heads $chain $net
      dict set firsts $chain [$inst getName]
    }
  }

  # flops in depth-first order of the tree, nearest branches first
  set order {}
  set pending [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      if {[string match SDFH* $name]} {
        lappend flops [list $x $y $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend branches [list $x $y [$output getNet]]
          }
        }
      }
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
      lappend order [lindex $flop 2]
    }
    # the stack takes the last branch first, so the list is reversed
    foreach branch [lreverse [lsort -integer -index 0 [lsort -integer -index 1 $branches]]] {
      lappend pending [lindex $branch 2]
    }
  }
  if {$order_by eq "placement"} {
    set order [leaf_order_along_chains $order]
  }
  set members {}
  foreach inst $order {
    dict set members [$inst getName] 1
  }
  set chains {}
  dict for {chain first} $firsts {
    if {[dict exists $members $first]} {
      lappend chains $chain
    }
  }
  set chains [lsort -integer $chains]
  if {![llength $chains]} {
    error "no scan chain starts on a flop of $clock_port"
  }
  set count [llength $order]

  # nets that placement holds untouched take the new scan wiring too, and are held again after it
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held [$net getName]
      $net setDoNotTouch 0
    }
  }

  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set first 0
  set index 0
  foreach chain $chains {
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    if {$tail_exclude ne "" && [regexp $tail_exclude [[lindex $order $last] getName]]} {
      set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    }
    set source [dict get $heads $chain]
    for {set position $first} {$position <= $last} {incr position} {
      set inst [lindex $order $position]
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $source
      }
    }
    set tail [scan_tail_input "scan_out\[$chain\]"]
    $tail disconnect
    $tail connect $source
    puts "restitched chain $chain: [expr {$last - $first + 1}] flops"
    set first [expr {$last + 1}]
    incr index
  }

  # the old scan wiring goes, with buffers that drove only scan inputs
  remove_unloaded_buffers

  # a port that meets a flop directly gets a buffer of its own
  foreach chain $chains {
    set net [dict get $heads $chain]
    if {[llength [$net getBTerms]] > 0} {
      insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
    }
  }
  foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# The pin that the last flop of a chain is to drive: walking back from the scan output, through buffers and
# inverters whose output net feeds nothing but the walk, to the flop that ends the old chain. Where repair
# has let one buffer serve the scan output and functional loads too, the walk stops below that buffer and
# returns the input of the buffer after it, so that only the scan output moves to the new chain end.
proc scan_tail_input {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set load $bterm
  while {1} {
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {$iterm ne $load} {
        incr others
      }
    }
    foreach other [$net getBTerms] {
      if {$other ne $load} {
        incr others
      }
    }
    if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]]} {
      if {$load eq $bterm} {
        error "$port is driven by [$driver getName] without a buffer of its own"
      }
      return $load
    }
    if {$others > 0} {
      if {$load eq $bterm} {
        error "$port shares its net with other loads"
      }
      return $load
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      error "$port is not driven through buffers"
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
}

# the port behind a scan input, through buffers and inverters
proc scan_source_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      [lindex $iterms 0] disconnect
      set iterms {}
    }
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# flops ordered by their leaf net, leaves in the order in which the placed chains first reach them
proc leaf_order_along_chains {flops} {
  set block [ord::get_db_block]
  set next {}
  set starts {}
  foreach inst $flops {
    set source [scan_source_flop [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
      lappend starts $inst
    } else {
      dict set next [$source getName] $inst
    }
  }
  set position {}
  set count 0
  foreach start [lsort -command {apply {{a b} {string compare [scan_source_port [[$a findITerm SI] getNet]] [scan_source_port [[$b findITerm SI] getNet]]}}} $starts] {
    set inst $start
    while {1} {
      dict set position [$inst getName] [incr count]
      if {![dict exists $next [$inst getName]]} break
      set inst [dict get $next [$inst getName]]
    }
  }
  set leaves {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set at [expr {[dict exists $position [$inst getName]] ? [dict get $position [$inst getName]] : [incr count]}]
    dict lappend leaves $leaf [list $at $inst]
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set members [lsort -integer -index 0 $members]
    lappend keyed [list [lindex $members 0 0] [lmap member $members {lindex $member 1}]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  return $order
}

# the flop whose output feeds a scan input, through buffers and inverters
proc scan_source_flop {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getMaster] getName]
    if {[string match SDFH* $name]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
