set corner $::env(SPE_CORNER)
set spef $::env(SPE_SPEF)
set out $::env(SPE_OUT)
source scripts/check_report.tcl

# inputs, before the session spends time on the database
set block_libs [lmap lib $::env(SPE_BLOCK_LIBS) {string map [list _slow. _$corner.] $lib}]
set missing [lmap file [concat $::env(SPE_IN) $spef $::env(SPE_SDC) $::env(SPE_BLOCK_LEFS) $block_libs] {
  expr {[file readable $file] ? [continue] : $file}
}]
if {[llength $missing]} {
  check clock_entry_inputs 0 "missing input [join $missing {, }]"
  finish
}

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/top/backend_settings.tcl
source flow/top/clock_trunk.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# early and late arrival of the core clock's rising edge at a pin
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    check clock_entry_arrival 0 "no core_clk arrival parsed at [get_full_name $pin]"
    finish
  }
  list $early $late
}

proc arrivals {names} {
  set found {}
  foreach name $names {
    dict set found $name [arrival [get_pins $name]]
  }
  return $found
}

proc pin_slew {name} {
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew]} {
    check clock_entry_slew 0 "no slew at $name"
    finish
  }
  return $slew
}

proc wire_cap {net} {
  with_output_to_variable text {report_net -digits 3 $net}
  if {![regexp {Wire capacitance:\s*([0-9.eE+-]+)} $text -> wire]} {
    check clock_entry_parasitics 0 "no wire capacitance for $net"
    finish
  }
  return $wire
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the present pin and what it drives
set old_port [$block findBTerm core_clk]
set old_net [$old_port getNet]
set old_x [expr {[lindex [center [$old_port getBBox]] 0] / $dbu}]
set sinks [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set sink_names [lmap iterm $sinks {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
check clock_entry_sinks [expr {[llength $sinks] > 0}] "the core clock pin at x [format %.3f $old_x] drives [join $sink_names {, }]"
set first_sink [lindex $sink_names 0]

# registers of the top, the four partitions' clock pins and the template banks' clock pins
set registers {}
set banks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_lib_cells -of_objects [$pin instance]]
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[get_property $cell is_clock_gate] || [[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "spe_scatter"} {
      lappend banks [get_full_name $pin]
    }
    continue
  }
  lappend registers [get_full_name $pin]
}
set partition_pins [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "spe_scatter" ? "[$inst getName]/core_clk" : [continue]}
}]]
check clock_entry_sinks [expr {[llength $partition_pins] == 4 && [llength $registers] > 0}] \
  "[llength $registers] registers, [llength $partition_pins] partition clock pins and [llength $banks] bank clock pins timed"
set timed [concat [list $first_sink] $registers $partition_pins $banks]

# The west half of the present trunk, from its root to the west branch, is two hops of the trunk's own
# buffer and wire. It is timed first on the same estimates as the new run and then on the extraction, which
# shows how far the estimates stand from the routed wire.
set trunk_from [lindex [get_pins -of_objects [get_cells clock_trunk_root] -filter "direction == input"] 0]
set trunk_to [lindex [get_pins -of_objects [get_cells clock_branch_west] -filter "direction == input"] 0]
estimate_parasitics -placement
set estimated_half [expr {[lindex [arrival $trunk_to] 1] - [lindex [arrival $trunk_from] 1]}]

# the present pin, extracted
budgets_follow_parasitics [list read_spef $spef]
set extracted_half [expr {[lindex [arrival $trunk_to] 1] - [lindex [arrival $trunk_from] 1]}]
figure clock_entry_${corner}_trunk_half_estimated [format %.1f $estimated_half]
figure clock_entry_${corner}_trunk_half_extracted [format %.1f $extracted_half]
set before [arrivals $timed]
set trunk_net [get_name [get_nets -of_objects [lindex [get_pins -of_objects [get_cells clock_trunk_root] -filter "direction == output"] 0]]]
set trunk_wire [wire_cap $trunk_net]
set slew_before [tcl::mathfunc::max {*}[lmap name $sink_names {pin_slew $name}]]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# corner pin: the first M5 track from the west end that is clear of the M7 straps and of other pins
set strap_spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend strap_spans [list [expr {[$box xMin] / double($dbu) - 0.15}] [expr {[$box xMax] / double($dbu) + 0.15}]]
      }
    }
  }
}
set pin_spans {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == 0 && [[$box getTechLayer] getName] eq "M5"} {
        lappend pin_spans [list [expr {[$box xMin] / double($dbu) - 0.048}] [expr {[$box xMax] / double($dbu) + 0.048}]]
      }
    }
  }
}
set corner_x 0.012
foreach span [lsort -real -index 0 [concat $strap_spans $pin_spans]] {
  lassign $span low high
  if {$corner_x > $low && $corner_x < $high} {
    set corner_x [expr {0.012 + ceil(($high - 0.012) / 0.048) * 0.048}]
  }
}

set new_net [odb::dbNet_create $block core_clk_corner]
$new_net setSigType CLOCK
set new_port [odb::dbBTerm_create $new_net core_clk_corner]
$new_port setIoType INPUT
$new_port setSigType CLOCK
place_pin -pin_name core_clk_corner -layer M5 -location [list $corner_x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
set corner_x [expr {[lindex [center [$new_port getBBox]] 0] / $dbu}]
check clock_entry_pin [expr {[[$new_port getBBox] yMin] == 0}] [format "corner pin on the south edge at x %.3f" $corner_x]

# the run, built as the trunk is: a root buffer beside the pin, then trunk buffers at most trunk_pitch apart
# along the trunk's row to the present pin's place
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
}
set root [clock_buffer clock_entry_root $trunk_buffer $corner_x $trunk_y $new_net]
set root_net [[$root findITerm Y] getNet]
assign_ndr -ndr clock_trunk -net [$root_net getName]
set last_net [trunk_run clock_entry $root_net $corner_x $trunk_y $old_x $trunk_y x]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $last_net
}
set run [list clock_entry_root]
for {set index 1} {[$block findInst clock_entry_$index] ne "NULL"} {incr index} {
  lappend run clock_entry_$index
}
set run_nets [concat [list [$new_net getName]] [lmap name $run {[[[$block findInst $name] findITerm Y] getNet] getName}]]
puts [format "clock entry: pin at x %.3f, %d buffers of %s over %.1f um to x %.3f" \
  $corner_x [llength $run] $trunk_buffer [expr {$old_x - $corner_x}] $old_x]

# The clock leaves through the new port. The constraints are read again with only the clock's port changed,
# then the run's nets are estimated and every other net takes its extraction back. The extraction's net
# core_clk still names the root buffer's input, which now hangs on the run: the reader warns and leaves that
# pin out, and the old port drives nothing.
set file [open $::env(SPE_SDC)]
set text [read $file]
close $file
set changed [regsub -line {^(create_clock -name core_clk .*)\[get_ports core_clk\]$} $text {\1[get_ports core_clk_corner]} text]
check clock_entry_constraints [expr {$changed == 1}] "the core clock's create_clock moved to the corner pin"
set ::env(SPE_SDC) $out/clock_entry_$corner.sdc
set file [open $::env(SPE_SDC) w]
puts -nonewline $file $text
close $file
budgets_follow_parasitics [list apply {{spef} {
  estimate_parasitics -placement
  read_spef $spef
}} $spef]
set_propagated_clock [all_clocks]
check clock_entry_constraints [expr {[get_full_name [get_property [get_clocks core_clk] sources]] eq "core_clk_corner"}] \
  "the core clock enters at core_clk_corner"
set run_wire 0.0
foreach net $run_nets {
  set wire [wire_cap $net]
  check clock_entry_parasitics [expr {$wire > 0}] "$net is estimated, $wire fF of wire"
  set run_wire [expr {$run_wire + $wire}]
}
figure clock_entry_${corner}_run_wire_ff [format %.1f $run_wire]
set wire [wire_cap $trunk_net]
check clock_entry_parasitics [expr {$wire == $trunk_wire}] "$trunk_net keeps its extraction, $wire fF of wire against $trunk_wire fF"
set after [arrivals $timed]

# added delay at the first sink and at every register, early and late
lassign [dict get $before $first_sink] early_before late_before
lassign [dict get $after $first_sink] early_after late_after
figure clock_entry_${corner}_pin_x [format %.3f $corner_x]
figure clock_entry_${corner}_run_buffers [llength $run]
figure clock_entry_${corner}_sink_late_before [format %.1f $late_before]
figure clock_entry_${corner}_sink_late_after [format %.1f $late_after]
figure clock_entry_${corner}_added_late [format %.1f [expr {$late_after - $late_before}]]
figure clock_entry_${corner}_added_early [format %.1f [expr {$early_after - $early_before}]]

foreach {group names} [list registers $registers partitions $partition_pins banks $banks] {
  if {![llength $names]} continue
  foreach side {early late} index {0 1} {
    set added [lsort -real [lmap name $names {
      expr {[lindex [dict get $after $name] $index] - [lindex [dict get $before $name] $index]}
    }]]
    figure clock_entry_${corner}_${group}_added_${side}_min [format %.2f [lindex $added 0]]
    figure clock_entry_${corner}_${group}_added_${side}_max [format %.2f [lindex $added end]]
  }
}

# the latest and earliest register and the partition pins, before and after
set late_order [lsort -real -index 1 [lmap name $registers {list $name [lindex [dict get $before $name] 1]}]]
set shown [concat [list [lindex $late_order end 0] [lindex $late_order 0 0]] $partition_pins]
foreach name $shown {
  puts [format "clock entry: %-60s early %8.1f -> %8.1f  late %8.1f -> %8.1f" $name \
    {*}[join [lmap before_at [dict get $before $name] after_at [dict get $after $name] {list $before_at $after_at}]]]
}

# slew along the run, at each buffer input and at the first sink
set slews {}
foreach name $run {
  lappend slews [pin_slew $name/A]
  puts [format "clock entry: slew at %s/A %.1f ps" $name [lindex $slews end]]
}
foreach name $sink_names {
  lappend slews [pin_slew $name]
  puts [format "clock entry: slew at %s %.1f ps" $name [lindex $slews end]]
}
puts [format "clock entry: %.1f ps at the pin's loads from the present pin" $slew_before]
figure clock_entry_${corner}_run_slew_max [format %.1f [tcl::mathfunc::max {*}$slews]]
figure clock_entry_${corner}_sink_slew_before [format %.1f $slew_before]

set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
foreach {name side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 3] {
    puts [format "clock entry: %s %.1f ps from %s to %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
foreach {name value} [list setup_before $setup_before setup_after $setup_after hold_before $hold_before hold_after $hold_after] {
  figure clock_entry_${corner}_$name [format %.1f $value]
}

# cells and cell area with the run, counted as the final stage counts them
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
figure clock_entry_${corner}_cells $cells
figure clock_entry_${corner}_cell_area [format %.1f $cell_area]
puts "clock entry $corner: [expr {[clock seconds] - $started}] s"
finish
