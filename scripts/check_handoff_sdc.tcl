source scripts/check_report.tcl

proc some {items} {
  expr {[llength $items] ? " ([llength $items]: [lrange [lsort -unique $items] 0 2])" : ""}
}

foreach lib $::env(SPE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SPE_NETLIST)
link_design $::env(SPE_LEVEL)

set file [open $::env(SPE_SDC)]
set text [read $file]
close $file
set name [file tail $::env(SPE_SDC)]
check handoff_sdc [expr {![regexp {at_mean_arrival|SPE_SDC_HELPER} $text]}] "$name needs no sign-off helper"

# a constraint that the timer can't read stops the session here, which fails the check
read_sdc $::env(SPE_SDC)

set references [regexp -all -inline {reference_pin \[get_pins \{([^\}]*)\}\]} $text]
set missing {}
foreach {match pin} $references {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1 || ![get_property [lindex $found 0] is_register_clock]} {
    lappend missing $pin
  }
}
check handoff_sdc [expr {[llength $references] > 0 && [llength $missing] == 0}] \
  "$name: [expr {[llength $references] / 2}] budget references, each a register's clock pin in the netlist[some $missing]"
check handoff_sdc [expr {[llength [all_clocks]] > 0 && [llength [lsearch -all -inline -not [lmap clock [all_clocks] {$clock is_propagated}] 1]] == 0}] \
  "$name: every clock propagated"

finish
