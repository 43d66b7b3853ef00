# pin order of the interface specification: each group along its edge from its first pin, with its layers
# in turn and every bus from bit 0; positions come from the layout, so a pin may move while the order holds
set plan_pin_order {
  link {west up {M4 M6} {link_valid link_last link_ready link_data[*]}}
  axi4 {east down {M4 M6} {m_axi_awvalid m_axi_awready m_axi_wvalid m_axi_wready m_axi_bvalid m_axi_bready m_axi_bid[*]
    m_axi_bresp[*] m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_wlast m_axi_wstrb[*]
    m_axi_wdata[*]}}
  core_clock {south up M5 {core_clk}}
  core_reset {south up M5 {core_rst_n}}
  north_edge {north up M5 {hclk hresetn ahb_hsel ahb_hready ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_haddr[*] ahb_hwdata[*] ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_en test_mode scan_in[32] scan_out[35] scan_in[36]
    scan_out[36] scan_in[37] scan_out[37] scan_out[32] scan_in[33] scan_out[33] scan_in[34] scan_out[34] scan_in[35]}}
}

proc bits_of {pattern} {
  global block
  if {![string match {*\[\*\]} $pattern]} {
    return [list $pattern]
  }
  set base [string range $pattern 0 end-3]
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> name bit] && $name eq $base} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}
}

foreach {group plan} $plan_pin_order {
  lassign $plan edge direction layers patterns
  set names [concat {*}[lmap pattern $patterns {bits_of $pattern}]]
  set misplaced {}
  set wrong_layer {}
  set out_of_order {}
  set previous ""
  set index 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    set boxes [expr {$bterm eq "NULL" ? {} : [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]}]
    if {[llength $boxes] != 1} {
      lappend misplaced $name
      incr index
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ne [lindex $layers [expr {$index % [llength $layers]}]]} {
      lappend wrong_layer "$name on $layer"
    }
    switch $edge {
      west    { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [um [expr {([$box yMin] + [$box yMax]) / 2}]] }
      east    { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [um [expr {([$box yMin] + [$box yMax]) / 2}]] }
      north   { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [um [expr {([$box xMin] + [$box xMax]) / 2}]] }
      south   { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [um [expr {([$box xMin] + [$box xMax]) / 2}]] }
    }
    if {!$on_edge} {
      lappend misplaced $name
    }
    if {$previous ne "" && ($direction eq "up" ? $along <= [lindex $previous 1] : $along >= [lindex $previous 1])} {
      lappend out_of_order [format "%s at %.3f after %s at %.3f" $name $along {*}$previous]
    }
    set previous [list $name $along]
    incr index
  }
  set count [llength $names]
  check top_floorplan_pin_order [expr {$count > 0 && [llength $misplaced] == 0}] "$group: $count pins, each on the $edge edge[some $misplaced]"
  check top_floorplan_pin_order [expr {[llength $wrong_layer] == 0}] "$group: [expr {[llength $layers] > 1 ? "layers [join $layers { and }] in turn" : "on $layers"}][some $wrong_layer]"
  check top_floorplan_pin_order [expr {[llength $out_of_order] == 0}] \
    "$group: pins in the specified order, [expr {$edge in {west east} ? ($direction eq {up} ? {south to north} : {north to south}) : {west to east}}][some $out_of_order]"
}
