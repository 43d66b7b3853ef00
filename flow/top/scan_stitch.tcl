# the top's own chains: 32 to 36 on core_clk, 37 on hclk; chains 0 to 31 pass through the partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock root of a flop, through clock gates and buffers
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

# flops are visited area by area in a loop that starts and ends at the northwest corner (north strip
# east, east region down, south strip west, west region up), row or column bands in serpentine order
# inside each area, so every scan wire is short and the chain ends meet the pins
set band [expr {8 * 270}]
set west_end [expr {round(($west_width + $channel / 2) * $dbu)}]
set east_start [expr {round(($east_x - $channel / 2) * $dbu)}]
set north_start [expr {round($north_y * $dbu)}]
set flops [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  if {$y >= $north_start} {
    set key [list 0 [expr {$x / $band}] [expr {($x / $band) % 2 ? -$y : $y}]]
  } elseif {$x >= $east_start} {
    set key [list 1 [expr {-$y / $band}] [expr {($y / $band) % 2 ? -$x : $x}]]
  } elseif {$x >= $west_end} {
    set key [list 2 [expr {-$x / $band}] [expr {($x / $band) % 2 ? -$y : $y}]]
  } else {
    set key [list 3 [expr {$y / $band}] [expr {($y / $band) % 2 ? -$x : $x}]]
  }
  dict lappend flops $clock [list {*}$key $inst]
}

proc sorted {entries} {
  lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $entries]]
}

set chain_plan [dict create core_clk {32 33 34 35 36} hclk {37}]
set tie_inputs {}
foreach clock {core_clk hclk} {
  set ordered [lmap entry [sorted [dict get $flops $clock]] {lindex $entry 3}]
  set chains [dict get $chain_plan $clock]
  set count [llength $ordered]
  set first 0
  set index 0
  foreach chain $chains {
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    # a chain must not end on the first stage of a synchronizer
    set tail [lindex $ordered $last]
    if {[regexp {sync[^.]*\.(stage1|chain\\?\[0\\?\])} [$tail getName]]} {
      set ordered [lreplace $ordered [expr {$last - 1}] $last $tail [lindex $ordered [expr {$last - 1}]]]
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set source [$port getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $source
    }
    for {set position $first} {$position <= $last} {incr position} {
      set inst [lindex $ordered $position]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $source
      }
    }

    # the RTL ties the port low; the tie cell goes and a buffer drives the port from the chain
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && ![$other isSpecial]} { set used 1 }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $ordered $last] getLocation]
    $buffer setPlacementStatus PLACED

    puts "chain $chain ($clock): [expr {$last - $first + 1}] flops"
    set first [expr {$last + 1}]
    incr index
  }
}
global_connect
