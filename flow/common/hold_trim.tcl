# Repair before routing pads hold from estimates and with the port budgets widened for every corner, and
# on the routed top most of those buffers sat on paths that kept 20 ps and more of hold at every corner. A
# buffer goes where each corner keeps MARGIN after its delay on the worst path through it; buffers whose
# worst paths end at one register share that register's spare hold.

# names of the hold buffers whose removal leaves every corner MARGIN ps of hold
proc unneeded_hold_buffers {margin} {
  set block [ord::get_db_block]
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(port_)?hold} $name] || [$inst isFixed]} {
      continue
    }
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set edge [get_timing_edges -from $input -to $output]
    # the fastest corner's delay for the fast corner, the slowest corner's for the others
    set fast_delay [get_property $edge delay_min_rise]
    set slow_delay [get_property $edge delay_max_rise]
    set worst {}
    set spare 1e9
    foreach scene $scenes {
      set path [lindex [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq ""} {
        set spare -1
        break
      }
      set delay [expr {$scene eq "fast" ? $fast_delay : $slow_delay}]
      set slack [expr {[$path slack] * 1e12}]
      lappend worst $scene [get_full_name [$path endpoint]] $slack $delay
      set spare [expr {min($spare, $slack - $delay - $margin)}]
    }
    if {$spare >= 0} {
      lappend candidates [list $name $spare $worst]
    }
  }

  # most spare first; an endpoint gives up its spare hold once
  set taken {}
  set used [dict create]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name spare worst
    set fits 1
    foreach {scene endpoint slack delay} $worst {
      set key $scene/$endpoint
      set before [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
      if {$slack - $before - $delay < $margin} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }
    foreach {scene endpoint slack delay} $worst {
      set key $scene/$endpoint
      set before [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
      dict set used $key [expr {$before + $delay}]
    }
    lappend taken $name
  }
  puts [format "hold trim: %d of the hold buffers have spare hold at every corner, %d go" [llength $candidates] [llength $taken]]
  return $taken
}
