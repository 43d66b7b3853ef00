add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, and the M6 straps are the partition's supply pins
# A strap pair every 2.7 um on both layers, 0.216 um wide on M5: with a pair every 5.4 um and 0.12 um M5
# straps the static drop reached 1.05% on VDD and 1.10% on VSS in sign-off (run scatter_budgets) against
# the partition's 0.4% share, worst at the macros, at the rows' ends beside them and at the rows above
# the last M6 strap.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Rows end at the macros' keep-outs, where a rail is fed from one side only. Where the nearest strap
# pair lies more than half a pitch from such an end, one more pair stands just inside it.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {$x0 > $core_x + 1.0} { lappend row_ends [list $x0 1] }
  if {$x1 < $core_x + $core_width - 1.0} { lappend row_ends [list $x1 -1] }
}
set pair_width [expr {0.216 + 0.072 + 0.216}]
foreach end [lsort -unique $row_ends] {
  lassign $end x side
  # the regular pair nearest the end on the rows' side
  set phase [expr {fmod($x - $core_x - 0.3, $strap_pitch)}]
  if {$side > 0} {
    set gap [expr {$strap_pitch - $phase}]
    set start [expr {$x + 0.05}]
  } else {
    set gap [expr {$phase - $pair_width}]
    set start [expr {$x - 0.05 - $pair_width}]
  }
  if {$gap < $strap_pitch / 2} continue
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch [expr {2 * $core_width}] \
    -offset [expr {$start - $core_x}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAMs' M4 supply bars join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The generator draws each via from an SRAM's M4 bar to an M5 strap with two rows of cuts and an M4 pad of
# the bar's 0.096 um height, four times M4's minimum width, which the rules forbid (M4.W.3): the kit's SRAM
# views are empty in the GDS, so the pad stands alone there. Each such via becomes one of the same rule
# with one row of cuts and 24 nm of enclosure along the bar, whose M4 pad is 0.072 um, three times the
# minimum width.
proc one_row_bar_vias {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set min_width [[[ord::get_db_tech] findLayer M4] getWidth]
  set swapped 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ne "M4" || [$params getNumCutRows] != 2 || [$params getNumCutCols] != 1} continue
        set pad [expr {2 * [$params getYCutSize] + [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
        if {$pad % (2 * $min_width) != 0} continue
        set one_row "[$via getName]_one_row"
        set new [$block findVia $one_row]
        if {$new eq "NULL"} {
          set new [odb::dbVia_create $block $one_row]
          $new setViaGenerateRule [$via getViaGenerateRule]
          $params setNumCutRows 1
          $params setYBottomEnclosure $min_width
          $new setViaParams $params
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $new $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr swapped
      }
    }
  }
  puts "pdn: $swapped SRAM bar vias with two rows of cuts drawn again with one"
  if {$swapped == 0} {
    error "no SRAM bar via with an even M4 pad was found"
  }
}
one_row_bar_vias
