set started [clock seconds]
set corner $::env(SPE_CORNER)
set top_netlist $::env(SPE_TOP_BUILD)/final/spe_top.v
set partition_netlist $::env(SPE_PARTITION_BUILD)/final/spe_scatter.v
source scripts/check_report.tcl

# kit and sram libraries of this corner; the partition is timed from its own netlist, not its view
foreach lib [concat $::env(SPE_LIBS_[string toupper $corner]) $::env(SPE_MACRO_LIBS)] {
  read_liberty $lib
}

# both levels as one design
read_verilog $top_netlist
read_verilog $partition_netlist
link_design spe_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == spe_scatter" *] {get_full_name $cell}]]
read_spef $::env(SPE_TOP_BUILD)/final/spe_top.spef
foreach partition $partitions {
  read_spef -path $partition $::env(SPE_PARTITION_BUILD)/final/spe_scatter.spef
}

# a net left without parasitics would be timed as an ideal wire; outputs that drive nothing have none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
}
check flat_parasitics [expr {[llength $bare] == 0}] \
  "[llength $bare] driven nets without parasitics[expr {[llength $bare] ? ", such as [lrange $bare 0 2]" : ""}]"

# The top's port budgets count from the register that the hand-off names for this corner, as its
# neighbours time them. The mean arrival over both levels' registers would pick a register inside a
# partition, 35 ps earlier than the top's own at FF.
set references {}
set file [open $::env(SPE_REFERENCES)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] level mode reference_corner clock pin
  if {$level eq "spe_top" && $mode eq "func" && $reference_corner eq $corner} {
    dict set references $clock $pin
  }
}
close $file
proc at_mean_arrival {clock} {
  global references
  if {![dict exists $references $clock]} {
    error "the hand-off names no reference register of $clock at this corner"
  }
  set pin [get_pins -quiet [dict get $references $clock]]
  if {$pin eq ""} {
    error "reference register [dict get $references $clock] of $clock is not in the netlists"
  }
  list -clock $clock -reference_pin $pin
}
set ::clock_tree_built 1
read_sdc $::env(SPE_SDC)
set_propagated_clock [all_clocks]

# expected registers and sram clock pins, counted in the netlist files by module
proc netlist_counts {files} {
  set counts {}
  foreach file $files {
    set channel [open $file]
    set module ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^module\s+(\S+)} $line -> module]} {
        dict set counts $module {registers 0 macros 0 children {}}
      } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(} $line -> master name]} {
        set cell [get_lib_cells -quiet */$master]
        if {$cell eq ""} {
          dict with counts $module {lappend children $master}
        } elseif {[get_property [lindex $cell 0] is_memory]} {
          dict with counts $module {incr macros}
        } elseif {[get_property [lindex $cell 0] is_sequential] && ![get_property [lindex $cell 0] is_clock_gate]} {
          dict with counts $module {incr registers}
        }
      }
    }
    close $channel
  }
  return $counts
}

set counts [netlist_counts [list $top_netlist $partition_netlist]]
set expected [dict create top [dict get $counts spe_top registers] sram [dict get $counts spe_top macros]]
foreach child [dict get $counts spe_top children] {
  if {![dict exists $counts $child]} {
    check flat_registers 0 "module $child of spe_top is in neither netlist"
    continue
  }
  dict incr expected sram [dict get $counts $child macros]
}
foreach partition $partitions {
  dict set expected $partition [expr {[dict exists $counts spe_scatter] ? [dict get $counts spe_scatter registers] : 0}]
}
check flat_registers [expr {[llength $partitions] == 4}] "[llength $partitions] partitions linked, 4 planned"

# clock arrival at every register and sram clock pin, early and late, sorted by level
set head "(core_clk ^) r "
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_lib_cells -of_objects [$pin instance]]
  if {[get_property $cell is_clock_gate]} continue
  set name [get_full_name $pin]
  if {[get_property $cell is_memory]} {
    set group sram
  } else {
    set group top
    foreach partition $partitions {
      if {[string first $partition/ $name] == 0} {
        set group $partition
      }
    }
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
    dict lappend arrivals $group [list $early $late]
  }
}

# registers of the fabric clock count towards the top
set fabric 0
foreach pin [all_registers -rise_clock hclk -edge_triggered -clock_pins] {
  if {![get_property [get_lib_cells -of_objects [$pin instance]] is_clock_gate]} {
    incr fabric
  }
}

proc spread {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set rows {}
set all_early {}
set all_late {}
foreach group [concat top $partitions sram] {
  set found [expr {[dict exists $arrivals $group] ? [llength [dict get $arrivals $group]] : 0}]
  set wanted [dict get $expected $group]
  if {$group eq "top"} {
    set text "$found core_clk and $fabric hclk registers of spe_top timed, $wanted in its netlist"
    check flat_registers [expr {$found + $fabric == $wanted}] $text
  } else {
    check flat_registers [expr {$found == $wanted && $wanted > 0}] "$found clock pins of $group timed, $wanted in the netlists"
  }
  if {!$found} continue

  set early [lmap pair [dict get $arrivals $group] {lindex $pair 0}]
  set late [lmap pair [dict get $arrivals $group] {lindex $pair 1}]
  lassign [spread $late] late_min late_max late_mean
  lassign [spread $early] early_min early_max early_mean
  set label [string map {u_scatter_ partition_} $group]
  foreach {name value} [list late_min $late_min late_max $late_max late_mean $late_mean early_min $early_min \
      early_max $early_max early_mean $early_mean skew [expr {$late_max - $late_min}]] {
    figure flat_${corner}_${label}_$name [format %.1f $value]
  }
  lappend rows [list $label $found $late_min $late_max $late_mean $early_min $early_max [expr {$late_max - $late_min}]]
  if {$group ne "sram"} {
    lappend all_early {*}$early
    lappend all_late {*}$late
  }
}

# registers of both levels; the sram pins are skewed early on purpose and stay out
if {[llength $all_late]} {
  lassign [spread $all_late] late_min late_max late_mean
  lassign [spread $all_early] early_min early_max early_mean
  set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
  foreach {name value} [list insertion_late_min $late_min insertion_late_max $late_max insertion_late_mean $late_mean \
      insertion_early_min $early_min insertion_early_max $early_max insertion_early_mean $early_mean skew $skew] {
    figure flat_${corner}_$name [format %.1f $value]
  }
  set rows [linsert $rows 0 [list registers [llength $all_late] $late_min $late_max $late_mean $early_min $early_max $skew]]
  check flat_insertion [expr {$late_max <= 650}] [format "%s latest register clock arrival %.1f ps, limit 650 ps" $corner $late_max]
  check flat_skew [expr {$skew <= 120}] [format "%s register clock skew across both levels %.1f ps, limit 120 ps" $corner $skew]
} else {
  check flat_insertion 0 "$corner no register clock arrival found"
  check flat_skew 0 "$corner no register clock arrival found"
}

# worst slack of the flat design, with its paths for the record
set out $::env(SPE_OUT)
foreach {name side} {setup max hold min} {
  set slack [sta::worst_slack -$side]
  set ok [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
  check flat_slack $ok "$corner worst $name slack can be computed"
  if {$ok} {
    figure flat_${corner}_${name}_slack [format %.1f $slack]
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded > $out/${name}_$corner.rpt
}

puts [format "%-12s %9s %9s %9s %9s %9s %9s %9s" group pins late_min late_max late_mean early_min early_max skew]
foreach row $rows {
  puts [format "%-12s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
puts "flat timing $corner: [expr {[clock seconds] - $started}] s"
finish
