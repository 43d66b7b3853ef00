set started [clock seconds]
set level $::env(SPE_LEVEL)
set out $::env(SPE_OUT)
set corner slow
if {[info exists ::env(SPE_CORNER)]} {
  set corner $::env(SPE_CORNER)
}
# a stage that times several corners names them in corners before it sources this file
if {![info exists corners]} {
  set corners [list $corner]
}

# views of the kit and of hardened blocks
read_lef $::env(SPE_TECH_LEF)
foreach lef [concat $::env(SPE_CELL_LEFS) $::env(SPE_MACRO_LEFS) $::env(SPE_BLOCK_LEFS)] {
  read_lef $lef
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach each $corners {
  set libs [concat $::env(SPE_LIBS_[string toupper $each]) $::env(SPE_MACRO_LIBS)]
  foreach lib $::env(SPE_BLOCK_LIBS) {
    lappend libs [string map [list _slow. _$each.] $lib]
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $each $lib
    } else {
      read_liberty $lib
    }
  }
}

# the design as the previous stage left it
if {[file extension $::env(SPE_IN)] eq ".odb"} {
  read_db $::env(SPE_IN)
} else {
  read_verilog $::env(SPE_IN)
  link_design $level
}
read_sdc $::env(SPE_SDC)
source $::env(SPE_RC)
source $::env(SPE_LAYOUT_HOOKS)
set_dont_use $::env(SPE_LAYOUT_DONT_USE)

# The SDC counts the port budgets from the register nearest the mean clock arrival, which it picks when it is
# read, from the parasitics at hand. Once the wires' parasitics change, it is read again, and the parasitics
# after it (RELOAD), since a load that the SDC sets after them is timed wrongly until they are read again.
proc budgets_follow_parasitics {reload} {
  read_sdc $::env(SPE_SDC)
  uplevel #0 $reload
}

proc write_stage {name} {
  global level out started
  write_db $out/$level.odb
  if {$name in {floorplan dpl drt final}} {
    write_def $out/$level.def
  }
  puts "stage $name: [expr {[clock seconds] - $started}] s"
}
