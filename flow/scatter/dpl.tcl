source flow/common/open.tcl
source flow/scatter/settings.tcl

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup
detailed_placement
check_placement

# reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt

# failing paths grouped by start and end register, with their cells and how many are logic
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [[$path startpoint] instance]]
  set end [get_full_name [[$path endpoint] instance]]
  regsub -all {\[[0-9]+\]} $start {[*]} start
  regsub -all {\[[0-9]+\]} $end {[*]} end
  set key "$start -> $end"
  if {[dict exists $groups $key]} {
    dict set groups $key ends [expr {[dict get $groups $key ends] + 1}]
    continue
  }
  set cells 0
  set logic 0
  foreach point [$path points] {
    set pin [$point pin]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr cells
      if {![regexp {^(BUF|INV|CKINV|HB)} [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
        incr logic
      }
    }
  }
  dict set groups $key [dict create slack [sta::time_sta_ui [$path slack]] cells $cells logic $logic ends 1]
}
set report [open $out/path_groups.rpt w]
puts $report "slack_ps cells logic ends path"
dict for {key group} $groups {
  dict with group {
    puts $report [format "%8.1f %5d %5d %5d %s" $slack $cells $logic $ends $key]
  }
}
close $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set used [expr {$used + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match *ENDCAP* [$master getType]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "stage dpl: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps, %d cells, %.1f um2 of cells, utilization %.1f%%" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $cells $cell_area [expr {100 * $used / $core_area}]]
write_stage dpl
