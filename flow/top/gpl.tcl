source flow/common/open.tcl
source flow/top/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_x 0
set north_y 0
set partition_y Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spe_scatter"} continue
  set east_x [expr {max($east_x, [[$inst getBBox] xMax] / double($dbu) + $channel)}]
  set north_y [expr {max($north_y, [[$inst getBBox] yMax] / double($dbu))}]
  set partition_y [expr {min($partition_y, [[$inst getBBox] yMin] / double($dbu))}]
}

# a tie cell next to each constant load, then a buffer on every switching port
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -outputs
source flow/top/regroup.tcl
puts "gpl: [regroup_ties] tie cells with their loads, [regroup_port_buffers] port buffers with the region under their pin"

global_placement -timing_driven -routability_driven -density $place_density

set scan_out_buffer BUFx2_ASAP7_75t_L
source flow/top/scan_stitch.tcl

# repeaters
# Each bit of the bus, and each long link that runs along a strip, becomes a chain of repeaters at a fixed
# pitch from its driver, and each load hangs on the last repeater short of it. Repair builds such nets as
# chains of the smallest buffers 10 to 30 um apart, 1.3 to 2 ps/um at SS against about 0.9 ps/um here, so
# the chains are built here and marked for repair to keep. Inverters on the way move beside the driver.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc master_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name]} { return buffer }
  if {[string match INV* $name]} { return inverter }
  return other
}

proc pin_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [[$iterm getInst] getLocation]
}

# the loads of a driver through its buffers and inverters, as a dict from source (the driver or an
# inverter's output) to loads, the source in front of each inverter, and the buffers on the way
proc fan_out {root} {
  set loads [dict create $root {}]
  set parents [dict create]
  set buffers {}
  set walk [list [list [$root getNet] $root]]
  while {[llength $walk]} {
    lassign [lindex $walk 0] net source
    set walk [lrange $walk 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      # a buffer or inverter that drives a port stays as it is, as a load
      set kind [master_kind $inst]
      if {$kind ne "other" && [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
        set kind other
      }
      switch $kind {
        buffer {
          lappend buffers $inst
          lappend walk [list [[$inst findITerm Y] getNet] $source]
        }
        inverter {
          set output [$inst findITerm Y]
          dict set loads $output {}
          dict set parents $output $source
          lappend walk [list [$output getNet] $output]
        }
        default {
          dict lappend loads $source $iterm
        }
      }
    }
  }
  return [list $loads $parents $buffers]
}

proc build_chains {root} {
  global block dbu repeater_master repeater_pitch repeaters removed kept
  lassign [pin_location $root] root_x root_y
  lassign [fan_out $root] loads parents buffers
  dict for {source iterms} $loads {
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  dict for {output parent} $parents {
    set input [[$output getInst] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$parent getNet]
    [$output getInst] setLocation $root_x $root_y
    move_to_group [$output getInst] [region_group_at $root_x $root_y]
  }

  # one chain from each source, east or west from the driver
  dict for {source iterms} $loads {
    set ordered [lsort -real -index 0 [lmap iterm $iterms {
      lassign [pin_location $iterm] x y
      list [expr {abs($x - $root_x) / double($dbu)}] $iterm [expr {$x < $root_x ? -1 : 1}]
    }]]
    set net [$source getNet]
    set placed 0
    foreach entry $ordered {
      lassign $entry distance iterm direction
      while {$distance >= ($placed + 1) * $repeater_pitch} {
        incr placed
        set repeater [odb::dbInst_create $block $repeater_master "repeater_$repeaters"]
        set x [expr {$root_x + $direction * round($placed * $repeater_pitch * $dbu)}]
        $repeater setLocation $x $root_y
        $repeater setPlacementStatus PLACED
        move_to_group $repeater [region_group_at $x $root_y]
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block "repeater_net_$repeaters"]
        [$repeater findITerm Y] connect $net
        lappend kept $repeater $net
        incr repeaters
      }
      $iterm connect $net
    }
  }
}

set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeaters 0
set removed 0
set kept {}

# the bus: every register behind a partition's bus pins
set roots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spe_scatter"} continue
  foreach iterm [$inst getITerms] {
    if {![string match bus_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL" && [master_kind [$driver getInst]] ne "other"} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL"} {
      error "bus pin [$inst getName]/[[$iterm getMTerm] getName] has no register behind it"
    }
    dict set roots [[$driver getInst] getName] $driver
  }
}
dict for {name root} $roots {
  build_chains $root
}
set bus_roots [dict size $roots]

# links along a strip: a driver in the south or north strip whose loads, few or close together, stand in
# the same strip, or in the west region for the north strip, further away than strip_link_length
proc strip_of {x y} {
  global partition_y north_y west_width dbu
  # the partitions' pins stand just inside their outline
  if {$y <= round(($partition_y + 1.0) * $dbu)} { return south }
  if {$y >= round(($north_y - 1.0) * $dbu)} { return north }
  if {$x < round($west_width * $dbu)} { return west }
  return ""
}

set links {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[master_kind $inst] ne "other" || [string match TIE* [$master getName]] || [dict exists $roots [$inst getName]]} continue
  foreach root [$inst getITerms] {
    if {![$root isOutputSignal] || [$root getNet] eq "NULL" || [$root getSigType] ne "SIGNAL"} continue
    if {[llength [[$root getNet] getBTerms]]} continue
    lassign [pin_location $root] root_x root_y
    set strip [strip_of $root_x $root_y]
    if {$strip ni {south north}} continue
    lassign [fan_out $root] loads parents buffers
    set sinks [concat {*}[dict values $loads]]
    if {[llength $sinks] == 0} continue
    set reach 0
    set fits 1
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [pin_location $iterm] x y
      set where [strip_of $x $y]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || !($where eq $strip || ($strip eq "north" && $where eq "west"))} {
        set fits 0
      }
      set reach [expr {max($reach, abs($x - $root_x) / double($dbu))}]
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[llength $sinks] > $strip_link_loads && $spread > $strip_link_cluster} continue
    if {$fits && $reach >= $strip_link_length} {
      lappend links $root
    }
  }
}
foreach root $links {
  build_chains $root
}

foreach object $kept {
  $object setDoNotTouch 1
}
global_connect
puts "gpl: $bus_roots bus registers and [llength $links] strip links, $removed buffers replaced by $repeaters repeaters"

estimate_parasitics -placement
puts [format "stage gpl: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
write_stage gpl
