source flow/top/regroup.tcl

# registers and clock gates join the fence of their unit by name, and a cell at a port the fence under
# its pin; synthesis numbers the gates, which stay free and settle beside the registers they serve.
# Cells that already belong to a group keep it
set unit_of [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[$inst getGroup] ne "NULL"} {
    dict set unit_of $inst [[$inst getGroup] getName]
    continue
  }
  set unit ""
  foreach {name patterns} $unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set unit $name
        break
      }
    }
    if {$unit ne ""} break
  }
  if {$unit eq "free"} {
    lappend pending $inst
    continue
  }
  if {$unit eq ""} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        set group [region_group_at $x $y]
        if {$found && $group ne "NULL"} {
          set unit [$group getName]
        }
      }
    }
  }
  if {$unit eq ""} {
    lappend pending $inst
  } else {
    dict set unit_of $inst $unit
  }
}

puts "units: [dict size $unit_of] cells in unit regions, [llength $pending] free"

dict for {inst unit} $unit_of {
  if {[$inst getGroup] eq "NULL"} {
    [$block findGroup $unit] addInst $inst
  }
}


# a gate whose whole fan-out cone ends at registers of one unit joins that unit as well, so that a fenced
# unit keeps the logic in front of its registers inside the fence instead of pushing it into the channels
# around it. A port counts as the unit under its pin. Gates that reach a free register, a second unit or a
# port outside every fence stay free.
proc unit_of_end {inst} {
  set group [$inst getGroup]
  expr {$group eq "NULL" ? "free" : [$group getName]}
}

proc unit_of_port {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  set group [expr {$found ? [region_group_at $x $y] : "NULL"}]
  expr {$group eq "NULL" ? "free" : [$group getName]}
}

set cone_ends [dict create]
proc cone_units {inst} {
  global cone_ends
  set name [$inst getName]
  if {[dict exists $cone_ends $name]} {
    return [dict get $cone_ends $name]
  }
  dict set cone_ends $name {}
  set units {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    foreach bterm [$net getBTerms] {
      lappend units [unit_of_port $bterm]
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other eq $inst || [$load isOutputSignal]} continue
      set master [$other getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend units [unit_of_end $other]
      } else {
        lappend units {*}[cone_units $other]
      }
    }
  }
  set units [lsort -unique $units]
  dict set cone_ends $name $units
  return $units
}

set inner 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential] || [$master getType] eq "CORE_WELLTAP"
      || [string match TIE* [$master getName]]} continue
  set units [cone_units $inst]
  if {[llength $units] == 1 && $units ne "free"} {
    [$block findGroup $units] addInst $inst
    incr inner
  }
}
puts "units: $inner gates join the unit that all their loads belong to"
