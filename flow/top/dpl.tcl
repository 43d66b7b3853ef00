source flow/common/open.tcl
source flow/top/settings.tcl

# every net is held to a fan-out of 24, so that scan_en, which reaches every flop, gets a buffer tree
set_max_fanout $scan_fanout [current_design]

source flow/top/regroup.tcl

estimate_parasitics -placement
repair_design
regroup_repair_cells
detailed_placement

repair_timing -setup
regroup_repair_cells
detailed_placement
check_placement

# reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt
source flow/top/report_regions.tcl

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set scan_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts [format "stage dpl: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps, %d cells, %.1f um2 of cells, scan_en port drives %d pins" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $cells $cell_area $scan_loads]
write_stage dpl
