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

# Each half of the template register stands under the pair of bank columns that it reads (plan,
# Floorplan). The placer pulls a bit toward its loads and can leave one just across the seam where the
# pairs meet; such a bit moves a micron inside its own pair before legalization.
proc template_bits_to_pairs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {![regexp {u_template_table\.g_row\\?\[\d+\\?\]\.g_col\\?\[(\d+)\\?\]\.u_bank\.u_macro$} [$inst getName] -> column]} continue
    set pair [expr {$column / 2}]
    set box [$inst getBBox]
    if {[dict exists $spans $pair]} {
      lassign [dict get $spans $pair] x0 x1
      dict set spans $pair [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    } else {
      dict set spans $pair [list [$box xMin] [$box xMax]]
    }
  }
  if {[dict size $spans] != 2} {
    error "expected two pairs of template bank columns, found [dict size $spans]"
  }
  set inside [expr {round(1.0 * $dbu)}]
  set moved {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_dispatch\.template_q\\?\[(\d+)\\?\]} [$inst getName] -> bit] || ![[$inst getMaster] isSequential]} continue
    lassign [dict get $spans [expr {$bit / 128}]] x0 x1
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$middle < $x0} {
      $inst setLocation [expr {$x0 + $inside}] [$box yMin]
    } elseif {$middle > $x1} {
      $inst setLocation [expr {$x1 - $inside - $width}] [$box yMin]
    } else {
      continue
    }
    lappend moved [$inst getName]
  }
  puts "dpl: [llength $moved] template register bits moved under their pair of bank columns: $moved"
}
template_bits_to_pairs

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
