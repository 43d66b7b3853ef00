add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, joined straight to M7 straps, with M8 and M9 above; offsets place strap centres
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset $m7_offset

# A rail that ends at a macro's keep-out or at the die's edge is fed from one side only. Where a net's
# nearest M7 strap lies more than half a pitch from such an end, one more strap of that net stands just
# inside it. pdngen leaves out a strap that comes within about 0.15 um of another or of a keep-out.
set m7_centres {}
for {set x $m7_offset} {$x + $m7_width / 2 <= $die_width} {set x [expr {$x + $m7_pitch / 2}]} {
  lappend m7_centres [list $x [expr {[llength $m7_centres] % 2 ? "VSS" : "VDD"}]]
}
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list [expr {[$box xMin] / double($dbu)}] 1] [list [expr {[$box xMax] / double($dbu)}] -1]
}
set strap_clearance [expr {$m7_width + 0.16}]
set end_straps 0
foreach end [lsort -unique $row_ends] {
  lassign $end x side
  foreach name {VDD VSS} {
    set nearest $die_width
    foreach strap $m7_centres {
      lassign $strap centre net
      if {$net eq $name && ($centre - $x) * $side >= 0} {
        set nearest [expr {min($nearest, abs($centre - $x))}]
      }
    }
    if {$nearest <= $m7_pitch / 2} continue
    # at the die's edges the strap keeps clear of the ports, which reach pin_depth into the die
    set inside [expr {$x <= 0 || $x >= $die_width ? $pin_depth + 0.15 : 0.2}]
    set centre [expr {$x + $side * ($inside + $m7_width / 2)}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach strap $m7_centres {
        if {abs([lindex $strap 0] - $centre) < $strap_clearance - 1e-6} {
          set centre [expr {[lindex $strap 0] + $side * $strap_clearance}]
          set moved 1
        }
      }
    }
    # pdngen wants the strap's whole width inside the die beyond its centre
    if {$centre < $m7_width / 2 || $centre > $die_width - $m7_width} continue
    lappend m7_centres [list $centre $name]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $die_width -offset $centre -number_of_straps 1 -nets $name
    incr end_straps
  }
}
puts "floorplan: $end_straps M7 straps at row ends"

add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
  -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
  -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
# pdngen's default cut arrays stand 34 nm apart on V6 and break the via spacing rules above M7
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $via_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $via_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Template banks have their supply bars on M4. A strap that covered only a bar's end would get an M4 pad
# of the bar's 0.096 um height, an even multiple of M4's width, which the rules forbid (M4.W.3), so the
# banks have M7 straps of their own that cross every bar whole.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -grid_over_pg_pins -starts_with POWER \
  -halo [list $macro_halo $partition_strap_halo $macro_halo $partition_strap_halo]
add_pdn_stripe -grid banks -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {M4 M7} -cut_pitch $via_cut_pitch
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch $via_cut_pitch

# Partitions have their supply pins on M6. Sign-off draws a partition's current at the middle of each pin,
# so the M7 straps over a partition are centred on its middle, and a band of straps of both nets fills the
# gaps there. The straps end short of the rows beside the partition, which the core grid's straps feed.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells spe_scatter -grid_over_pg_pins -starts_with POWER \
  -halo [list $macro_halo $partition_strap_halo $macro_halo $partition_strap_halo]
set partition_middle [expr {$partition_width / 2}]
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset [expr {fmod($partition_middle + $partition_vdd_shift, $m7_pitch)}]
foreach {shift name} $partition_band {
  add_pdn_stripe -grid partitions -layer M7 -width $m7_width -pitch $partition_width -offset [expr {$partition_middle + $shift}] \
    -number_of_straps 1 -nets $name
}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch $via_cut_pitch

pdngen

# Bumps: a checkerboard of VDD and VSS pads at most a bump pitch apart. Columns stand at both edges of the
# die and over each partition's middle, with even steps between them, and rows at the north and south
# edges. Sign-off takes points along the M9 straps under each pad.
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

proc even_steps {from to most} {
  set steps [expr {int(ceil(($to - $from) / $most - 1e-9))}]
  set points {}
  for {set step 0} {$step < $steps} {incr step} {
    lappend points [expr {$from + $step * ($to - $from) / $steps}]
  }
  return $points
}

set anchors [list $half_pad]
foreach inst $partitions {
  set box [$inst getBBox]
  lappend anchors [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
lappend anchors [expr {$die_width - $half_pad}]
set columns {}
foreach from [lrange $anchors 0 end-1] to [lrange $anchors 1 end] {
  lappend columns {*}[even_steps $from $to $bump_pitch]
}
lappend columns [lindex $anchors end]
set rows [even_steps $half_pad [expr {$die_height - $half_pad}] $bump_pitch]
lappend rows [expr {$die_height - $half_pad}]

set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set column 0
foreach x $columns {
  set row 0
  foreach y $rows {
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    incr row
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
  incr column
}
set file [open $out/power_sources.toml w]
puts $file "\[power\]"
foreach name {VDD VSS} {
  puts $file "sources.$name = \[\n  [join [dict get $sources $name] ",\n  "],\n\]"
}
close $file
puts "floorplan: bumps VDD [dict get $bumps VDD], VSS [dict get $bumps VSS] in [llength $columns] columns and [llength $rows] rows, points in $out/power_sources.toml"
