# sign-off times every corner
set corners {slow typical fast}
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/top/backend_settings.tcl
source flow/common/timing_report.tcl

# the databases come first, since extraction drops the router's patches
write_db $out/$level.odb
write_def $out/$level.def
write_verilog -remove_cells $physical_cells $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_power.v

extract_parasitics -ext_model_file $::env(SPE_KIT)/rcx_patterns.rules
write_spef $out/$level.spef
read_spef $out/$level.spef
budgets_follow_parasitics [list read_spef $out/$level.spef]
report_corners final

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
puts [format "stage final: %d cells, %.1f um2 of cells, utilization %.1f%% without fillers" \
  $cells $cell_area [expr {100 * $used * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
puts "stage final: [expr {[clock seconds] - $started}] s"
