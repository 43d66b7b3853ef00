add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails joined straight to M7, so M3 to M6 carry no power straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
  -offset [expr {$m8_pitch / 4}]
# VDD straps centred at 4 um plus whole pitches, VSS halfway between them
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
  -offset [expr {$m9_pitch / 2 - $m9_width / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# default cut arrays break the via spacing rules between M8 and M9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# template banks have their supply on M4, partitions on M6
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M7}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells spe_scatter -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# default cut arrays break the via spacing rules between M6 and M7
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# bumps: each rail on a 48 um lattice, every pad centred between two M9 straps of its own net and
# the VSS columns about half a lattice east of VDD; sign-off takes points along those straps under the pad
set half_pad [expr {$bump_size / 2}]
set straps [dict create VDD {} VSS {}]
set strap_span [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      dict lappend straps $name $centre
      # the strap's length: a point of a pad that overhangs the strap's end lies on no wire
      dict set strap_span $name [format %.3f $centre] [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  dict set straps $name [lsort -real -unique [dict get $straps $name]]
}

proc first_strap {name from} {
  global straps
  foreach x [dict get $straps $name] {
    if {$x >= $from} { return $x }
  }
  error "no $name strap east of $from"
}

set column_start [dict create]
dict set column_start VDD [expr {[first_strap VDD $bump_size] + $m9_pitch / 2}]
dict set column_start VSS [expr {[first_strap VSS [expr {[dict get $column_start VDD] + $bump_pitch / 2 - $m9_pitch / 2}]] + $m9_pitch / 2}]
set rows [expr {int(($die_height - $bump_size) / $bump_pitch)}]
set first_row [expr {($die_height - $rows * $bump_pitch) / 2}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
foreach name {VDD VSS} {
  for {set x [dict get $column_start $name]} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set row 0} {$row <= $rows} {incr row} {
      set y [expr {$first_row + $row * $bump_pitch}]
      set under 0
      foreach strap [dict get $straps $name] {
        if {abs($strap - $x) > $half_pad - $m9_width / 2} continue
        lassign [dict get $strap_span $name [format %.3f $strap]] strap_bottom strap_top
        foreach offset {-6 -2 2 6} {
          set point_y [expr {$y + $offset}]
          if {$point_y < $strap_bottom || $point_y > $strap_top} continue
          dict lappend sources $name [format {["M9", %.3f, %.3f]} $strap $point_y]
        }
        incr under
      }
      if {$under < 2} {
        error "bump of $name at $x $y covers $under straps"
      }
      dict incr bumps $name
    }
  }
}
set file [open $out/power_sources.toml w]
puts $file "\[power\]"
foreach name {VDD VSS} {
  puts $file "sources.$name = \[\n  [join [dict get $sources $name] ",\n  "],\n\]"
}
close $file
puts "floorplan: bumps VDD [dict get $bumps VDD], VSS [dict get $bumps VSS], points in $out/power_sources.toml"
