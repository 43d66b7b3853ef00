set level $env(SPE_LEVEL)
set out $env(SPE_OUT)
file mkdir $out
set_thread_count $env(SPE_THREADS)

# the first library sets the units, and LVT goes first so that flops come from it
read_liberty -dont_use $env(SPE_DONT_USE) {*}$env(SPE_LIBS)
read_liberty {*}$env(SPE_MACRO_LIBS)
if {[info exists env(SPE_BLOCK_LIBS)] && $env(SPE_BLOCK_LIBS) ne ""} {
  read_liberty {*}$env(SPE_BLOCK_LIBS)
}
read_lef {*}$env(SPE_LEFS)

set boxes {}
if {[info exists env(SPE_BLACKBOXES)]} {
  foreach module $env(SPE_BLACKBOXES) { lappend boxes -blackbox $module }
}
read_rtl -top $level -ignore_assertions {*}$boxes {*}$env(SPE_RTL)

# registers keep their names and polarity until the outline is frozen
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# an SRAM bank stays while the RTL places it, read or not, so the floorplan and the bench see every bank
set_design_rules -keep_macros

# priority searches and choices that the RTL writes link by link are rebuilt as trees
set_design_rules -rebuild {chains choices}

set_clock_gating -cells $env(SPE_CLOCK_GATE)

read_sdc -read_dir [file dirname $env(SPE_SDC_HELPER)] $env(SPE_SDC)

synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/$level.v
