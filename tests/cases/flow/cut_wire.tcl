# a routed partition with the wire of one net taken away, and another net renamed after the cell that
# drives it, both of which the routed-layout check must refuse
source flow/common/open.tcl
set block [ord::get_db_block]
set net [$block findNet core_rst_n]
odb::dbWire_destroy [$net getWire]
set renamed ""
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set renamed [[$iterm getInst] getName]
      break
    }
  }
  if {$renamed ne ""} {
    $net rename $renamed
    break
  }
}
puts "net renamed to $renamed"
write_db $out/cut_wire.odb
