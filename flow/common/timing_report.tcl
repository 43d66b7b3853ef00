# setup and hold at every corner loaded, and the latency of the clock tree at the registers
proc report_corners {stage} {
  global out corners
  set summary {}
  foreach each $corners {
    report_checks -path_delay max -scenes $each -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $out/setup_$each.rpt
    report_checks -path_delay min -scenes $each -group_path_count 10 -format full_clock_expanded > $out/hold_$each.rpt
    lappend summary [format "%s setup %.1f ps hold %.1f ps" $each [sta::worst_slack -max -scene $each] [sta::worst_slack -min -scene $each]]
  }

  # registers only, midway between early and late arrival, as the port budgets count them
  set clock [lindex [all_clocks] 0]
  if {[get_property $clock is_propagated]} {
    set report [open $out/clock.rpt w]
    set block [ord::get_db_block]
    dict for {each pins} [::clock_arrival::sinks [get_name $clock]] {
      set flops {}
      set macros {}
      dict for {pin time} $pins {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
          lappend macros $time
        } else {
          lappend flops $time
        }
      }
      set flops [lsort -real $flops]
      set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
      lappend summary [format "%s clock latency at %d flops %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $each [llength $flops] [lindex $flops 0] [lindex $flops end] $mean [expr {[lindex $flops end] - [lindex $flops 0]}]]
      if {[llength $macros]} {
        set macros [lsort -real $macros]
        lappend summary [format "%s clock latency at %d macro pins %.1f to %.1f ps" $each [llength $macros] [lindex $macros 0] [lindex $macros end]]
      }
    }
    puts $report [join $summary \n]
    foreach each $corners {
      with_output_to_variable text {report_clock_latency -scenes $each -digits 1}
      puts $report $text
      with_output_to_variable text {report_clock_skew -scenes $each -digits 1}
      puts $report $text
    }
    close $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
  foreach line $summary {
    puts "stage $stage: $line"
  }
}
