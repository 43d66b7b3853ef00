# ports by prefix; data enters on the south edge and lines leave on the north edge
proc ports_with_prefixes {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach prefix $prefixes {
      if {[string match ${prefix}* $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set south [ports_with_prefixes $south_prefixes]
set north [ports_with_prefixes $north_prefixes]
set unplanned [llength [$block getBTerms]]
set unplanned [expr {$unplanned - [llength $south] - [llength $north]}]
if {$unplanned != 0} {
  error "$unplanned ports have no planned edge"
}

# the clock pin stands mid-south, where the top's trunk taps it
set clock_index [lsearch -exact $south core_clk]
set south [lreplace $south $clock_index $clock_index]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names core_clk -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]

# M3 pins would be blocked by the macro columns at the corners, so both edges keep clear of them
set south_clear [expr {$core_margin + $context_width + $macro_halo_x}]
set north_clear [expr {$core_margin + 2 * $buffer_width + $pin_channel + $macro_halo_x}]
set_io_pin_constraint -pin_names $south -region bottom:$south_clear-[expr {$die_width - $south_clear}]
set_io_pin_constraint -pin_names $north -region top:$north_clear-[expr {$die_width - $north_clear}]

place_pins -hor_layers M4 -ver_layers $pin_layers
