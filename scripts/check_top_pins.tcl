source scripts/check_report.tcl

read_db $::env(SPE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

proc some {items} {
  set items [lsort -unique $items]
  expr {[llength $items] ? " ([llength $items]: [lrange $items 0 2])" : ""}
}

source scripts/check_pin_order.tcl

finish
