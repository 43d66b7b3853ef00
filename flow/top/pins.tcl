# ports in bit order, each bus from its lowest bit
proc ports {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
      if {![string match $glob [$bterm getName]]} continue
      $bterm getName
    }]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# M7 straps come down to the rails at the north and south edges, so pins there keep clear of them
set strap_spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend strap_spans [list [expr {[$box xMin] / double($dbu) - 0.15}] [expr {[$box xMax] / double($dbu) + 0.15}]]
      }
    }
  }
}

proc clear_of_straps {position} {
  global strap_spans
  foreach span $strap_spans {
    if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

# tracks as offset and pitch, from the kit's track setup
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
set pin_widths {M4 0.024 M5 0.024 M6 0.032}

proc on_track {position layer} {
  global pin_tracks
  lassign [dict get $pin_tracks $layer] offset pitch
  expr {$offset + round(($position - $offset) / $pitch) * $pitch}
}

# one pin after another along an edge from start, layers taken in turn
proc place_row {names edge start step layers} {
  global die_width die_height pin_widths
  set position $start
  set index 0
  foreach name $names {
    if {$edge in {north south}} {
      while {![clear_of_straps $position]} {
        set position [expr {$position + $step}]
      }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track $position $layer]
    # a pin is as wide as its layer's narrowest wire, the only width below 0.12 um that M4 and M5 allow
    set width [dict get $pin_widths $layer]
    switch $edge {
      west  { set location [list 0.1 $along];                          set size [list 0.2 $width] }
      east  { set location [list [expr {$die_width - 0.1}] $along];   set size [list 0.2 $width] }
      south { set location [list $along 0.1];                          set size [list $width 0.2] }
      north { set location [list $along [expr {$die_height - 0.1}]];  set size [list $width 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  return $position
}

# step between pins, in whole tracks of the coarser layer
proc spread {count span pitch} {
  expr {max(1, floor($span / $count / $pitch)) * $pitch}
}

# link ingress, west edge from the south strip up, so that the delay line settles low and its way to the
# descriptor register runs under the banks rather than over them, where only M6 crosses
set link [ports {link_valid link_last link_ready link_data[*]}]
place_row $link west [expr {$partition_y + 0.5}] [spread [llength $link] $link_span 0.048] {M4 M6}

# axi4 master, east edge from the northeast corner down, beside its registers, in M4 and M6 by turns; the
# handshakes and responses come first, nearest the arbiter and the relays in the north strip
set axi [ports {m_axi_awvalid m_axi_awready m_axi_wvalid m_axi_wready m_axi_bvalid m_axi_bready m_axi_bid[*] m_axi_bresp[*]
  m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_wlast m_axi_wstrb[*] m_axi_wdata[*]}]
place_row $axi east [expr {$die_height - 2.0}] [expr {-[spread [llength $axi] [expr {$axi_height - 4.0}] 0.048]}] {M4 M6}

# clocks and resets: core_clk enters in the channel between P1 and P2, halfway between the outer
# partitions' clock pins, where the trunk's two halves start
set clock_pins [lmap inst $partitions {[$inst findITerm core_clk] getBBox}]
set clock_x [expr {([[lindex $clock_pins 0] xMin] + [[lindex $clock_pins end] xMax]) / 2.0 / $dbu}]
place_row {core_clk} south $clock_x 0.384 M5
place_row {core_rst_n} south 2.0 0.384 M5
# the north rows step 0.192 um, four M5 tracks, so that with the M7 straps' gaps they end well inside the
# west region
set north_x [place_row {hclk hresetn} north 4.0 0.192 M5]

# ahb-lite slave, north edge at the west end
set ahb [ports {ahb_hsel ahb_hready ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_haddr[*]
  ahb_hwdata[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set north_x [place_row $ahb north [expr {$north_x + 1.0}] 0.192 M5]

# scan control and the ends of the top's own chains: those that start or end at the northwest corner
# stand beside the ahb pins, and the cuts that fall in the east region above it
set northwest_scan {scan_en test_mode scan_in[32] scan_out[35] scan_in[36] scan_out[36] scan_in[37] scan_out[37]}
place_row $northwest_scan north [expr {$north_x + 2.0}] 0.192 M5
set northeast_scan {scan_out[32] scan_in[33] scan_out[33] scan_in[34] scan_out[34] scan_in[35]}
place_row $northeast_scan north [expr {$east_x + 4.0}] 0.384 M5

# partition chains on the south edge, each port under the partition pin that it joins, so that a
# chain leaves the die across the south strip and not around its partition
set chain_pins {}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> partition
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[(\d)\]$} $pin -> direction chain]} continue
    set box [$iterm getBBox]
    lappend chain_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] "scan_$direction\[[expr {8 * $partition + $chain}]\]"]
  }
}
if {[llength $chain_pins] != 64} {
  error "expected 64 partition scan pins, found [llength $chain_pins]"
}
set south_x [expr {$partition_x0 - $channel}]
foreach entry [lsort -real -index 0 $chain_pins] {
  lassign $entry x name
  set south_x [place_row [list $name] south [expr {max($x, $south_x)}] 0.384 M5]
}
