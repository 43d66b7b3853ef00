# a placed top that breaks the plan: P1 to P3 moved 6 um east, one template bank turned away from its
# pair, a link pin on the north edge, the first two AXI4 pins in each other's place, a register of the descriptor fence moved out, one chain cut and
# half of the logic cells swapped to SLVT
read_db $::env(SPE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name {u_scatter_1 u_scatter_2 u_scatter_3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 6 * $dbu}] $y
  $inst setPlacementStatus LOCKED
}

set bank [$block findInst {u_dispatch.u_template_table.g_row\[0\].g_col\[1\].u_bank.u_macro}]
$bank setPlacementStatus PLACED
$bank setLocationOrient [expr {[$bank getOrient] eq "MY" ? "R0" : "MY"}]
$bank setPlacementStatus LOCKED

set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name link_valid -layer M5 -location [list 300.012 [expr {$die_height - 0.1}]] -pin_size {0.032 0.2}

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set places {}
foreach name {m_axi_awvalid m_axi_awready} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend places [list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
}
foreach name {m_axi_awready m_axi_awvalid} place $places {
  lassign $place layer y width
  place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.1}] $y] -pin_size [list 0.2 $width]
}

set moved ""
foreach inst [[$block findGroup descriptor] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {5 * $dbu}] [expr {10 * $dbu}]
    set moved [$inst getName]
    break
  }
}

set cut ""
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$cut eq "" && [string match SDFH* [$master getName]]} {
    [$inst findITerm SI] disconnect
    set cut [$inst getName]
  }
  # the strip repeaters are dont-touch, and the database refuses them a new master
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {[incr index] % 2} continue
  set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
  if {$twin ne "NULL" && $twin ne $master} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "layout case: partitions moved, bank turned, link_valid on the north edge, two AXI4 pins swapped, $moved moved, $cut cut, $swapped cells on SLVT"

write_db $::env(SPE_OUT)/spe_top_bad.odb
