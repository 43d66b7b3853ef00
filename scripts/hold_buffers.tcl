read_lef $::env(SPE_TECH_LEF)
foreach lef [concat $::env(SPE_CELL_LEFS) $::env(SPE_MACRO_LEFS) $::env(SPE_BLOCK_LEFS)] {
  read_lef $lef
}
read_db $::env(SPE_IN)
set block [ord::get_db_block]

proc hold_buffer {inst} {
  regexp {^(hold|port_hold)} [$inst getName]
}

proc buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# what a pin is to the path: partition or sram pin, register pin, a buffer's or another gate's pin
proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[buffer [$iterm getInst]]} { return buffer }
  set name [[$iterm getMTerm] getName]
  if {[$master getName] eq "spe_scatter"} { return "partition $name" }
  if {[$master isBlock]} { return sram }
  if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    return [expr {[$iterm isOutputSignal] ? "register" : "register $name"}]
  }
  return logic
}

# for each hold buffer, where its path comes from and where it goes, through any buffers
set file [open $::env(SPE_OUT) w]
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue

  set net [[$inst findITerm A] getNet]
  set source {undriven -}
  while {$net ne "NULL"} {
    set next NULL
    if {[llength [$net getBTerms]]} {
      set source [list "input port" [[lindex [$net getBTerms] 0] getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[buffer $driver]} {
          set next [[$driver findITerm A] getNet]
        } else {
          set source [list [pin_kind $iterm] [$driver getName]]
        }
      }
    }
    set net $next
  }

  set ends {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      lappend ends "output port|[$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[buffer $load]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend ends "[pin_kind $iterm]|[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts $file "[$inst getName]\t[lindex $source 0]\t[lindex $source 1]\t[join $ends {;}]"
}
close $file
