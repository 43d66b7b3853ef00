set started [clock seconds]
set level $::env(SPE_LEVEL)
set corner $::env(SPE_CORNER)
set mode $::env(SPE_MODE)
set parasitics $::env(SPE_SPEF)
set out $::env(SPE_OUT)
source scripts/check_report.tcl

# views of this corner
read_lef $::env(SPE_TECH_LEF)
foreach lef [concat $::env(SPE_CELL_LEFS) $::env(SPE_MACRO_LEFS) $::env(SPE_BLOCK_LEFS)] {
  read_lef $lef
}
set libs [concat $::env(SPE_LIBS_[string toupper $corner]) $::env(SPE_MACRO_LIBS)]
foreach lib $::env(SPE_BLOCK_LIBS) {
  lappend libs [string map [list _slow. _$corner.] $lib]
}
foreach lib $libs {
  read_liberty $lib
}

# routed database and its parasitics
read_db $::env(SPE_IN)
if {![file exists $parasitics]} {
  check clock_slew_inputs 0 "$level $mode $corner: no parasitics file $parasitics"
  finish
}
read_spef $parasitics

# The timer has no query for a clock's transition limit, so the clock-path limits are taken by clock and
# edge from the commands as the constraints run them. A later limit replaces an earlier one.
set limits {}
rename ::set_max_transition ::clock_slew_set_max_transition
proc ::set_max_transition {args} {
  global limits
  ::clock_slew_set_max_transition {*}$args
  if {"-data_path" in $args && "-clock_path" ni $args} return
  lassign [lsearch -all -inline -not -glob $args -*] value objects
  set edges {}
  foreach edge {rise fall} {
    if {"-$edge" in $args} {
      lappend edges $edge
    }
  }
  if {![llength $edges]} {
    set edges {rise fall}
  }
  foreach object $objects {
    if {[sta::object_type $object] ne "Clock"} continue
    foreach edge $edges {
      dict set limits [list [get_name $object] $edge] $value
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(SPE_SDC)
rename ::set_max_transition {}
rename ::clock_slew_set_max_transition ::set_max_transition

# parasitics again after the constraints, since a load or driving cell that they set is timed wrongly until
# then, and the clocks propagate through the built trees
read_spef $parasitics
set_propagated_clock [all_clocks]

set limited {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $limits [list $name rise]] || [dict exists $limits [list $name fall]]} {
    lappend limited $clock
  } else {
    puts "note: $name has no clock-path transition limit in $::env(SPE_SDC), so its tree is not read"
  }
}
check clock_slew_limit [expr {[llength $limited] > 0}] \
  "$level $mode $corner: $::env(SPE_SDC) limits the clock-path transition of [llength $limited] clocks"

# not every timer finds the net of a port's pin, so a port's net is also looked up by the port's name
proc driven_net {pin} {
  set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
  if {![llength $net] && [get_property $pin is_port]} {
    set net [get_nets -quiet [get_full_name $pin]]
  }
  return $net
}

# a pin where the clock ends; a hardened block's cell is named like its abstract
set block_cells [lmap lef $::env(SPE_BLOCK_LEFS) {file rootname [file tail $lef]}]
proc sink_kind {pin} {
  global block_cells
  set cell [get_lib_cells -of_objects [$pin instance]]
  if {[get_property $cell is_memory]} {
    return macro
  } elseif {[get_name $cell] in $block_cells} {
    return block
  } elseif {[get_property $pin is_register_clock]} {
    return register
  }
  return other
}

# The walk starts at the clock's sources and takes every load of each net that it reaches. It goes on
# through a cell's outputs where the timer still carries the clock as a clock, which buffers, inverters,
# clock gates and muxes do and a register's outputs do not, so it ends at register, macro and block clock
# pins. The result maps each pin to its kind.
proc clock_network {clock} {
  set kinds [dict create]
  set front [get_property $clock sources]
  foreach pin $front {
    dict set kinds $pin port
  }
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach load [get_pins -quiet -of_objects [driven_net $driver] -filter "direction == input"] {
        if {[dict exists $kinds $load] || $clock ni [get_property $load clocks]} continue
        set outputs {}
        foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
          if {$clock in [get_property $output clocks]} {
            lappend outputs $output
          }
        }
        if {![llength $outputs]} {
          dict set kinds $load [sink_kind $load]
          continue
        }
        set cell [get_lib_cells -of_objects [$load instance]]
        set kind [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] ? "buffer" : "gate"}]
        dict set kinds $load $kind
        foreach output $outputs {
          if {![dict exists $kinds $output]} {
            dict set kinds $output $kind
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return $kinds
}

# slew at every pin of each limited clock's network, the worse of rise and fall, late
set rows {}
set over_list {}
foreach clock $limited {
  set name [get_name $clock]
  set network [clock_network $clock]
  set pins [dict keys $network]
  set kinds [dict create port 0 buffer 0 gate 0 register 0 macro 0 block 0 other 0]
  set kind_worst [dict create]
  set worst -1.0
  set worst_pin ""
  set over 0
  set unread {}
  foreach pin $pins {
    set kind [dict get $network $pin]
    dict incr kinds $kind
    set slew {}
    set pin_over 0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {![string is double -strict $value] || $value <= 0} {
        lappend unread [get_full_name $pin]
        set slew {}
        break
      }
      lappend slew $value
      if {[dict exists $limits [list $name $edge]] && $value > [dict get $limits [list $name $edge]]} {
        set pin_over 1
      }
    }
    if {![llength $slew]} continue
    set slew [tcl::mathfunc::max {*}$slew]
    if {![dict exists $kind_worst $kind] || $slew > [dict get $kind_worst $kind]} {
      dict set kind_worst $kind $slew
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$pin_over} {
      incr over
      lappend over_list [list $slew $name [get_full_name $pin] $kind]
    }
  }

  # the walk must reach every register and macro clock pin that the timer puts on this clock
  set missed 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![dict exists $network $pin]} {
      incr missed
    }
  }

  set limit [tcl::mathfunc::min {*}[lmap edge {rise fall} {expr {[dict exists $limits [list $name $edge]] ? [dict get $limits [list $name $edge]] : 1e30}}]]
  foreach kind [dict keys $kinds] {
    if {[dict get $kinds $kind]} {
      puts [format "%s %s %s %s: %d %s pins, worst %.1f ps" $level $mode $corner $name [dict get $kinds $kind] $kind \
        [expr {[dict exists $kind_worst $kind] ? [dict get $kind_worst $kind] : 0}]]
    }
  }
  check clock_slew_pins [expr {[dict get $kinds register] + [dict get $kinds macro] + [dict get $kinds block] > 0 && $missed == 0}] \
    "$level $mode $corner $name: [llength $pins] clock network pins read, $missed register clock pins not reached"
  check clock_slew_read [expr {[llength $unread] == 0}] \
    "$level $mode $corner $name: every slew read[expr {[llength $unread] ? ", none at [llength $unread] pins such as [lrange $unread 0 2]" : ""}]"
  check clock_slew [expr {$over == 0 && $worst > 0}] [format "%s %s %s %s: worst slew %.1f ps at %s, limit %.1f ps, %d pins over" \
    $level $mode $corner $name $worst $worst_pin $limit $over]
  lappend rows [list $level $corner $mode $name [llength $pins] [format %.1f $worst] $worst_pin [format %.1f $limit] $over]
}

# the table row of each clock, and every pin over its limit with its kind, worst first
set file [open $out/${level}_${mode}_$corner.csv w]
foreach row $rows {
  puts $file [join $row ,]
}
close $file
set over_list [lsort -real -decreasing -index 0 $over_list]
set file [open $out/${level}_${mode}_${corner}_over.txt w]
foreach entry $over_list {
  lassign $entry slew name pin kind
  puts $file [format "%s %s %s %s %.1f %s %s" $level $corner $mode $name $slew $pin $kind]
}
close $file
foreach entry [lrange $over_list 0 9] {
  lassign $entry slew name pin kind
  puts [format "over: %s %s %s %.1f ps" $name $kind $pin $slew]
}
puts "clock slew $level $mode $corner: [expr {[clock seconds] - $started}] s"
finish
