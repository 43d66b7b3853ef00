# sign-off places the input budgets at its own mean clock arrival, which lay up to 17 ps from the one
# seen here, so paths from input ports get a buffer before their register until they keep margin
# of hold at every corner
proc pad_input_hold {margin buffer} {
  set padded 0
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path endpoint]
      if {![$pin is_top_level_port]} {
        dict set pins [get_full_name $pin] 1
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
