set started [clock seconds]
set level $::env(SPE_LEVEL)
set out $::env(SPE_OUT)
set corner slow
if {[info exists ::env(SPE_CORNER)]} {
  set corner $::env(SPE_CORNER)
}

# views of the kit and of hardened blocks
read_lef $::env(SPE_TECH_LEF)
foreach lef [concat $::env(SPE_CELL_LEFS) $::env(SPE_MACRO_LEFS) $::env(SPE_BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SPE_LIBS_[string toupper $corner]) $::env(SPE_MACRO_LIBS)] {
  read_liberty $lib
}
foreach lib $::env(SPE_BLOCK_LIBS) {
  read_liberty [string map [list _slow. _$corner.] $lib]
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
set_dont_use $::env(SPE_LAYOUT_DONT_USE)

proc write_stage {name} {
  global level out started
  write_db $out/$level.odb
  if {$name in {floorplan dpl}} {
    write_def $out/$level.def
  }
  puts "stage $name: [expr {[clock seconds] - $started}] s"
}
