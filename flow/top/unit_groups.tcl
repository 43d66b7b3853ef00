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

