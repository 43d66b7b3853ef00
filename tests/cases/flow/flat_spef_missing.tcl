# one partition goes without its parasitics, which the flat timing must refuse
rename read_spef read_spef_all
proc read_spef {args} {
  if {"u_scatter_2" in $args} {
    puts "flat case: parasitics of u_scatter_2 left out"
    return
  }
  read_spef_all {*}$args
}

source scripts/flat_timing.tcl
