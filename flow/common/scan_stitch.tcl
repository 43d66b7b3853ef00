# chains by location: flops are taken row by row in serpentine order and cut into equal chains, so each
# scan wire runs to a neighbour
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set row_pitch [expr {4 * 270}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {$y / $row_pitch}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]

set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source
  }
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 3]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $source
    }
  }

  # the RTL ties the scan output low; its tie cell goes and a buffer drives the port from the chain
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[llength [lsearch -all -not [lmap other [$driver getITerms] {expr {[$other getNet] eq "NULL" || [$other isSpecial] ? "-" : "+"}}] -]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $flops $last 3] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "chain $chain: [expr {$last - $first + 1}] flops"
  set first [expr {$last + 1}]
}
global_connect
