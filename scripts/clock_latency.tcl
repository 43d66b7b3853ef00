set started [clock seconds]
set corners $::env(SPE_CORNERS)
set out $::env(SPE_OUT)

# kit and sram libraries of each corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(SPE_LIBS_[string toupper $corner]) $::env(SPE_MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# both levels as one design
read_verilog $::env(SPE_TOP_BUILD)/final/spe_top.v
read_verilog $::env(SPE_PARTITION_BUILD)/final/spe_scatter.v
link_design spe_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == spe_scatter" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "[llength $partitions] partitions linked, 4 planned"
}
read_spef $::env(SPE_TOP_BUILD)/final/spe_top.spef
foreach partition $partitions {
  read_spef -path $partition $::env(SPE_PARTITION_BUILD)/final/spe_scatter.spef
}
set ::clock_tree_built 1
read_sdc $::env(SPE_SDC)
set_propagated_clock [all_clocks]

# early and late clock arrival of the rising edge at a pin, whichever edge reaches it
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text \n] {
    if {[string match "(core_clk ^)*" $line]} {
      foreach {edge times} [lrange $line 2 end] {
        if {[scan $times %f:%f early late] == 2} {
          return [list $early $late]
        }
      }
    }
  }
  error "no core_clk arrival at [get_full_name $pin] at $corner"
}

# registers of both levels; clock gates and the srams stay out, as in the flat timing
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_lib_cells -of_objects [$pin instance]]
  if {![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
    lappend registers $pin
  }
}
puts "clock latency: [llength $registers] registers"

# registers on the AXI4 master's port paths
set axi_registers {}
foreach pin [concat [get_fanout -from [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}] -flat -endpoints_only] \
    [get_fanin -to [get_ports {m_axi_aw* m_axi_w* m_axi_bready}] -flat -startpoints_only]] {
  if {![$pin is_top_level_port]} {
    dict set axi_registers [get_full_name [$pin instance]] 1
  }
}

# a group's latest or earliest register so far, as {pin late}
proc later {best pin late} {
  expr {$best eq "" || $late > [lindex $best 1] ? [list $pin $late] : $best}
}
proc earlier {best pin late} {
  expr {$best eq "" || $late < [lindex $best 1] ? [list $pin $late] : $best}
}

set arrivals [open $out/registers.tsv w]
set chosen {}
foreach corner $corners {
  foreach group {latest earliest partition_latest partition_earliest link_port axi_port} {
    set $group {}
  }
  set top {}
  foreach pin $registers {
    lassign [arrival $pin $corner] early late
    set inst [get_full_name [$pin instance]]
    puts $arrivals "$corner\t[get_full_name $pin]\t$early\t$late"
    set latest [later $latest $pin $late]
    set earliest [earlier $earliest $pin $late]
    if {[lindex [split $inst /] 0] in $partitions} {
      set partition_latest [later $partition_latest $pin $late]
      set partition_earliest [earlier $partition_earliest $pin $late]
    } else {
      lappend top [list $pin [expr {($early + $late) / 2}]]
    }
    if {[string match u_dispatch.ingress_* $inst]} {
      set link_port [later $link_port $pin $late]
    }
    if {[string match u_axi_master.* $inst] && [dict exists $axi_registers $inst]} {
      set axi_port [later $axi_port $pin $late]
    }
  }

  # the port budgets' reference: the top's own register nearest the mean, midway between early and late, at this corner
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $top {lindex $entry 1}]] / [llength $top]}]
  set reference [lindex [lsort -real -index 1 [lmap entry $top {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0]
  puts [format "clock latency: %s mean of the top's registers %.1f ps (midway)" $corner $mean]

  foreach label {latest earliest partition_latest partition_earliest link_port axi_port reference} {
    set entry [set $label]
    if {$entry eq ""} {
      error "no $label register at $corner"
    }
    dict lappend chosen [lindex $entry 0] "${label}_$corner"
  }
}
close $arrivals

# every pin on the clock path of each chosen register, at every corner, with the other registers on its leaf net
set paths [open $out/paths.tsv w]
dict for {pin labels} $chosen {
  set name [get_full_name $pin]
  foreach on_path [get_fanin -to [get_nets -of_objects $pin] -flat] {
    foreach corner $corners {
      lassign [arrival $on_path $corner] early late
      puts $paths "[join $labels ,]\t$name\t$corner\t[get_full_name $on_path]\t$late"
    }
  }
}
close $paths
puts "clock latency: [dict size $chosen] registers traced, [expr {[clock seconds] - $started}] s"
