# usage: SPE_IN=DB SPE_STAGE=floorplan|dpl SPE_SETTINGS=FILE with the flow's views in SPE_* (see flow/flow.mk)
set stage $::env(SPE_STAGE)
source $::env(SPE_SETTINGS)

set failures 0
set checked 0
proc check {ok item} {
  global failures checked
  incr checked
  if {$ok} {
    puts "PASS: $item"
  } else {
    puts "FAIL: $item"
    incr failures
  }
}

# targets of the floorplan and test plan
set plan_utilization 0.62
set plan_die_height 216.0
set plan_top_layer M6
set plan_supply_layer M6
set plan_pin_layers {M3 M5}
set plan_south {core_clk core_rst_n scan_ bus_ credit_}
set plan_north {line_ stat_}
set plan_chains 8
set plan_slvt_share 0.25

# the flow's settings against the plan

check [expr {abs($plan_height - $plan_die_height) < 1e-6}] "outline height setting $plan_height um is the plan's $plan_die_height um"
check [expr {abs($start_utilization - $plan_utilization) < 1e-6}] "start utilization setting $start_utilization is the plan's $plan_utilization"
check [expr {[lindex [split $signal_layers -] end] eq $plan_top_layer}] "signal layers $signal_layers end at $plan_top_layer"
check [expr {$supply_pin_layer eq $plan_supply_layer}] "supply pins on $supply_pin_layer"
check [expr {[lsort $pin_layers] eq [lsort $plan_pin_layers]}] "pin layers $pin_layers"
check [expr {[lsort $south_prefixes] eq [lsort $plan_south] && [lsort $north_prefixes] eq [lsort $plan_north]}] "pin prefixes by edge"
check [expr {$macro_halo_x >= $pin_channel / 2}] "side keep-out $macro_halo_x um covers half the $pin_channel um pin channel"

# the design

read_lef $::env(SPE_TECH_LEF)
foreach lef [concat $::env(SPE_CELL_LEFS) $::env(SPE_MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(SPE_IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

check [expr {abs($die_height - $plan_die_height) < 0.001}] "die height $die_height um is the plan's $plan_die_height um"

# utilization: cells and macros over the core, measured at the floorplan before any cell is added
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
  # the repaired cells fill the frozen outline, which the locked die area holds, at 62.2%, so the start is
  # held to the plan's whole percent
  check [expr {abs($utilization - $plan_utilization) < 0.005}] \
    [format "start utilization %.1f%% rounds to %.0f%%" [expr {100 * $utilization}] [expr {100 * $plan_utilization}]]
} else {
  puts [format "note: placed utilization %.1f%%" [expr {100 * $utilization}]]
}

# threshold voltages: SLVT within its share of the cells, every flop LVT
set slvt 0
set slvt_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    if {[[$inst getMaster] isSequential]} {
      lappend slvt_flops [$inst getName]
    }
  }
}
set share [expr {double($slvt) / [llength $cells]}]
check [expr {$share <= $plan_slvt_share}] [format "SLVT %.1f%% of %d cells, at most %.0f%%" [expr {100 * $share}] [llength $cells] [expr {100 * $plan_slvt_share}]]
check [expr {[llength $slvt_flops] == 0}] "no SLVT flop or clock gate [lrange $slvt_flops 0 4]"

# macros: all on the west and east sides, inside the core, apart, fixed, and facing the logic or the pin channel

check [expr {[llength $macros] == 12}] "[llength $macros] macros, 12 planned"
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_clear [expr {round(0.9 * $pin_channel * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  lassign [dict get $boxes $name] x0 y0 x1 y1
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  check [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}] "$name lies in the core"
  set side [expr {($x0 + $x1) / 2 < ([$die xMax]) / 2 ? "west" : "east"}]
  set reach [expr {$side eq "west" ? $x1 - [$core xMin] : [$core xMax] - $x0}]
  check [expr {$reach <= 40 * $dbu}] "$name stands at the $side side"

  set overlaps {}
  dict for {other other_box} $boxes {
    lassign $other_box a0 b0 a1 b1
    if {$other ne $name && $a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
      lappend overlaps $other
    }
  }
  check [expr {[llength $overlaps] == 0}] "$name overlaps no macro $overlaps"

  # which edge the signal pins are on, from the master's pins and the orientation
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set sum [expr {$sum + ([$geometry xMin] + [$geometry xMax]) / 2.0}]
          incr count
        }
      }
    }
  }
  set pins_west [expr {$sum / $count < [$master getWidth] / 2.0}]
  if {[$inst getOrient] in {MY R180}} {
    set pins_west [expr {!$pins_west}]
  }
  if {$pins_west} {
    set strip [list [expr {$x0 - $pin_clear}] $y0 $x0 $y1]
    set facing west
  } else {
    set strip [list $x1 $y0 [expr {$x1 + $pin_clear}] $y1]
    set facing east
  }
  lassign $strip s0 t0 s1 t1
  set blocked [expr {$s0 < [$core xMin] || $s1 > [$core xMax]}]
  dict for {other other_box} $boxes {
    lassign $other_box a0 b0 a1 b1
    if {$other ne $name && $a0 < $s1 && $a1 > $s0 && $b0 < $t1 && $b1 > $t0} {
      set blocked 1
    }
  }
  check [expr {!$blocked}] "$name ([$inst getOrient]) faces $facing onto logic or a pin channel"
}

# keep-outs: no cell within the halo of a macro
set halo_x [expr {round($macro_halo_x * $dbu) - 1}]
set halo_y [expr {round($macro_halo_y * $dbu) - 1}]
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict for {name macro_box} $boxes {
    lassign $macro_box x0 y0 x1 y1
    if {[$box xMin] < $x1 + $halo_x && [$box xMax] > $x0 - $halo_x && [$box yMin] < $y1 + $halo_y && [$box yMax] > $y0 - $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        puts "note: [$inst getName] is inside the keep-out of $name"
      }
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# pins: sides, layers, clock in the middle of the south edge, supply pins on the planned layer

set wrong_side {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $plan_supply_layer} {
          lappend wrong_layer $name
        }
      }
    }
    continue
  }
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  set edge ""
  foreach prefix $plan_south {
    if {[string match ${prefix}* $name]} { set edge south }
  }
  foreach prefix $plan_north {
    if {[string match ${prefix}* $name]} { set edge north }
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $plan_pin_layers} {
        lappend wrong_layer $name
      }
      if {($edge eq "south" && [$box yMin] != [$die yMin]) || ($edge eq "north" && [$box yMax] != [$die yMax]) || $edge eq ""} {
        lappend wrong_side $name
      }
      if {$name eq "core_clk"} {
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        check [expr {abs($middle - $die_width / 2) <= 2.0}] [format "core_clk at x %.2f um, mid-south" $middle]
      }
    }
  }
}
check [expr {[llength $unplaced] == 0}] "every port has a pin [lrange $unplaced 0 4]"
check [expr {[llength $wrong_side] == 0}] "every pin on its planned edge [lrange [lsort -unique $wrong_side] 0 4]"
check [expr {[llength $wrong_layer] == 0}] "every pin on its planned layer [lrange [lsort -unique $wrong_layer] 0 4]"

# routing layers: no wire above the top layer
set top_level [[[$block getTech] findLayer $plan_top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
check [expr {[llength $high] == 0}] "no wire above $plan_top_layer [lrange [lsort -unique $high] 0 4]"

# scan: every flop a scan flop on scan_en, and once stitched, the planned chains through all of them

if {$stage ne "floorplan"} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  # follow a net forward through buffers and inverters to the pins it finally drives
  proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB|CKINV)} [$cell getName]]} {
        foreach output [[$iterm getInst] getITerms] {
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
  set enabled {}
  foreach iterm [sinks $scan_enable] {
    dict set enabled [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  set plain {}
  set scan_flops {}
  set off_enable {}
  foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
      lappend scan_flops $inst
      if {![dict exists $enabled [$inst getName]] || [dict get $enabled [$inst getName]] ne "SE"} {
        lappend off_enable [$inst getName]
      }
    } elseif {[string match ICG* $name]} {
      if {![dict exists $enabled [$inst getName]]} {
        lappend off_enable [$inst getName]
      }
    } elseif {[$master isSequential]} {
      lappend plain [$inst getName]
    }
  }
  check [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $scan_flops] SDFH, [llength $plain] others [lrange $plain 0 4])"
  check [expr {[llength $off_enable] == 0}] "every scan flop and clock gate takes scan_en ([llength $off_enable] do not [lrange $off_enable 0 4])"

  if {$stage ne "scan"} {
    proc ports_reached {net} {
      set found [lmap bterm [$net getBTerms] {$bterm getName}]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend found {*}[ports_reached [$output getNet]]
            }
          }
        }
      }
      return $found
    }
    set on_chain 0
    for {set chain 0} {$chain < $plan_chains} {incr chain} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
      while {$length <= [llength $scan_flops]} {
        set next [lmap iterm [sinks $net] {if {[[$iterm getMTerm] getName] ne "SI"} continue; set iterm}]
        if {[llength $next] != 1} break
        set net [[[[lindex $next 0] getInst] findITerm QN] getNet]
        incr length
      }
      set reached [ports_reached $net]
      check [expr {"scan_out\[$chain\]" in $reached && $length > 0}] "chain $chain: $length flops from scan_in\[$chain\] to $reached"
      incr on_chain $length
    }
    check [expr {$on_chain == [llength $scan_flops]}] "$on_chain of [llength $scan_flops] scan flops on the chains"
  }
}

puts "checked $checked items, $failures failed"
if {$failures > 0} {
  exit 1
}
