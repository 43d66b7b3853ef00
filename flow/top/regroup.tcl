# regions act as fences for cells outside their group: a cell of no group is never placed inside one
proc region_group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

proc move_to_group {inst group} {
  set current [$inst getGroup]
  if {$current eq $group} return
  if {$current ne "NULL"} {
    $current removeInst $inst
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

# port buffers go with the region under their pin
proc regroup_port_buffers {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          move_to_group $inst [region_group_at $x $y]
          incr moved
          break
        }
      }
    }
  }
  return $moved
}

# repair buffers and clock buffers go with the fence where repair or the tree put them, or stay free
# outside every fence. A buffer of no group that lands in a fence is legalized to the fence's edge: the
# AXI4 master's leaf buffers all stood on its west edge, 40 to 60 um from their registers, and the
# repairs' buffers piled up beside them (runs top_closure and top_regroup)
proc regroup_repair_cells {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(rebuffer|load_slew|fanout|split|wire|max_cap|max_length|hold|clone|remap|clkbuf|clkload|clock_)} [$inst getName]]} continue
    set box [$inst getBBox]
    move_to_group $inst [region_group_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr moved
  }
  return $moved
}

# a tie cell copied for each load goes with that load
proc regroup_ties {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          move_to_group $inst [[$load getInst] getGroup]
          incr moved
          break
        }
      }
    }
  }
  return $moved
}
