set ::clock_tree_built 1
source flow/common/open.tcl
set mode $::env(SPE_MODE)
set parasitics $out/${level}_$corner.spef

# parasitics of this corner, extracted once in the functional mode's session
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(SPE_KIT)/rcx_patterns.rules
  write_spef $parasitics
}
read_spef $parasitics
budgets_follow_parasitics [list read_spef $parasitics]

# mean of a clock's budget reference, early and late, from the arrival report
proc reference_arrival {clock pin} {
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# each budget's reference as the helper resolves it on these wires, written into the constraints in its place
set sdc [read [set file [open $::env(SPE_SDC)]]]
close $file
regsub {(# [^\n]*helper[^\n]*\n)?if \{\[info commands at_mean_arrival\] eq ""\} \{\n[^\n]*\n\}\n\n?} $sdc {} sdc
set references [open $out/${level}_${mode}_$corner.references w]
foreach clock [lsort -unique [regexp -all -inline {at_mean_arrival \w+} $sdc]] {
  set clock [lindex $clock 1]
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "$clock has no reference register"
  }
  set pin [lindex $words 3]
  set name [get_full_name $pin]
  set arrival [reference_arrival $clock $pin]
  set mean [mean_clock_arrival $clock]
  puts $references [format "%s,%s,%s,%s,%s,%.1f,%.1f" $level $mode $corner $clock $name $arrival $mean]
  set note [format "# %s at the %s corner: budgets count from %s, reached at %.1f ps (mean of the registers %.1f ps)" \
    $clock $corner $name $arrival $mean]
  set escape {& \\& \\ \\\\}
  set resolved "\n[string map $escape $note]\n\\1\[list -clock $clock -reference_pin \[get_pins {[string map $escape $name]}\]\]"
  regsub -all "\n(\[^\n\]*)\\\[at_mean_arrival $clock\\\]" $sdc $resolved sdc
}
close $references

# the helper made every clock propagated as it measured, which the written constraints must say themselves
append sdc "\n# the clock tree is built, so the clocks propagate\nset_propagated_clock \[all_clocks\]\n"
if {[string match *at_mean_arrival* $sdc]} {
  error "a budget still names the helper"
}
set file [open $out/${level}_${mode}_$corner.sdc w]
puts -nonewline $file $sdc
close $file

# the written constraints must read back without the helper
read_sdc $out/${level}_${mode}_$corner.sdc
puts "stage handoff: $mode $corner"
