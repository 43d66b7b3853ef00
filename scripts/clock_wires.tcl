read_lef $::env(SPE_TECH_LEF)
foreach lef [concat $::env(SPE_CELL_LEFS) $::env(SPE_MACRO_LEFS) $::env(SPE_BLOCK_LEFS)] {
  read_lef $lef
}
read_db $::env(SPE_IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every net of the core clock's tree, from the port through buffers, inverters and clock gates, with
# its routed length and the distance from its driver to each load
set port [$block findBTerm core_clk]
set file [open $::env(SPE_OUT) w]
set pending [list [list core_clk [center [$port getBBox]] [$port getNet]]]
set nets 0
while {[llength $pending]} {
  lassign [lindex $pending end] driver origin net
  set pending [lrange $pending 0 end-1]
  set wire [$net getWire]
  set routed [expr {$wire eq "NULL" ? "-" : [format %.2f [expr {[$wire getLength] / $dbu}]]}]
  incr nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [center [$iterm getBBox]] x y
    set distance [expr {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / $dbu}]
    puts $file [format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f" $driver [$inst getName] [[$iterm getMTerm] getName] $master \
      [$net getName] $routed $distance]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$inst getName] [center [$output getBBox]] [$output getNet]]
        }
      }
    }
  }
}
close $file
puts "clock wires: $nets nets below core_clk"
