# Sign-off times one corner a session and counts the input budgets from the register nearest that corner's
# mean clock arrival; a session with several corners loaded counts them at every corner from one register,
# the one nearest the mean at all corners together. Where that register stands later than a corner's mean,
# input paths look that much better on hold here than at sign-off, so the margin at that corner grows by it.

# {corner ps}: how far the reference register of CLOCK's port budgets stands after each corner's mean
proc reference_offsets {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  set offsets {}
  if {$at < 0} {
    return $offsets
  }
  set reference [get_full_name [lindex $words $at+1]]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      if {[get_full_name $pin] eq $reference} {
        dict set offsets $corner [expr {$time - $mean}]
      }
    }
  }
  return $offsets
}

# paths from input ports get a buffer before their register until they keep MARGIN ps of hold at every
# corner, more where the reference register stands late
proc pad_input_hold {margin buffer} {
  set offsets {}
  foreach clock [all_clocks] {
    dict for {corner offset} [reference_offsets [get_name $clock]] {
      set late [expr {max(0.0, $offset)}]
      if {![dict exists $offsets $corner] || [dict get $offsets $corner] < $late} {
        dict set offsets $corner $late
      }
    }
  }
  dict for {corner offset} $offsets {
    puts [format "port hold: reference register %.1f ps after the mean at %s" $offset $corner]
  }
  set padded 0
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      set wanted [expr {$margin + ([dict exists $offsets $corner] ? [dict get $offsets $corner] : 0.0)}]
      foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes $corner -group_path_count 5000 \
          -endpoint_path_count 1 -slack_max $wanted] {
        set pin [$path endpoint]
        if {![$pin is_top_level_port]} {
          dict set pins [get_full_name $pin] 1
        }
      }
    }
    if {![dict size $pins]} break
    foreach name [dict keys $pins] {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] -buffer_name port_hold_${round}_$padded -net_name port_hold_net_${round}_$padded
      incr padded
    }
    detailed_placement
    estimate_parasitics -global_routing
  }
  puts "port hold: $padded buffers in front of registers that take input ports"
}
