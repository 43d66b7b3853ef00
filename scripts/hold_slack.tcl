set corners $::env(SPE_CORNERS)
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/top/backend_settings.tcl
source flow/common/port_hold.tcl

# as the routed repair saw the design: extracted parasitics, and a hold aim raised by the distance of the
# port budgets' reference register from each corner's mean
set rules $::env(SPE_KIT)/rcx_patterns.rules
set spef $out/spe_top_drt_[join $corners _].spef
extract_parasitics -ext_model_file $rules
write_spef $spef
budgets_follow_parasitics [list read_spef $spef]
file delete $spef
set gap 0.0
dict for {corner offset} [reference_offsets core_clk] {
  set gap [expr {max($gap, abs($offset))}]
}
set aim [expr {$routed_hold_margin + $gap}]
puts [format "hold slack: corners %s, reference register up to %.1f ps from a corner's mean, aim %.3f ps" $corners $gap $aim]

# every endpoint within 30 ps of zero at each corner, so that sessions with different aims compare
set listed 30.0
set file [open $out/hold_[join $corners _].tsv w]
foreach scene [sta::scenes] {
  set corner [expr {[llength $corners] > 1 ? [$scene name] : $corners}]
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes [$scene name] -group_path_count 100000 -endpoint_path_count 1 -slack_max $listed] {
    puts $file [format "%s\t%s\t%.3f\t%s" $corner [get_full_name [$path endpoint]] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
    if {[get_property $path slack] < $aim} {
      incr count
    }
  }
  puts [format "hold slack: %s %d endpoints under %.1f ps" $corner $count $aim]
}
close $file
