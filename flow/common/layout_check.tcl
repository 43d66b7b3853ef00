# checks of the layout itself, sourced by the flow check in the functional mode

# macros: placed and fixed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$grid <= 1 || ($x % $grid == 0 && $y % $grid == 0)}]
  set overlaps {}
  dict for {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps $other
    }
  }
  dict set boxes $name $box
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $inside && $on_grid && [llength $overlaps] == 0}] \
    "macro $name is fixed ([$inst getPlacementStatus]), inside the core ($inside), on the grid ($on_grid), overlaps [expr {[llength $overlaps] ? $overlaps : "nothing"}]"
}
set failed [catch {check_placement} message]
check [expr {!$failed}] "placement is legal[expr {$failed ? ": $message" : ""}]"

# supplies: every supply pin on a supply net, and each supply net joined in metal
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check [expr {[llength $loose] == 0}] "every supply pin is connected[expr {[llength $loose] ? ", not: [lrange $loose 0 9]" : ""}]"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set name [$net getName]
    set failed [catch {check_power_grid -net $name} message]
    check [expr {!$failed}] "supply $name is one grid[expr {$failed ? ": $message" : ""}]"
  }
}

# routing: every signal net with two pins or more has wire, and the router finds no violation
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
check [expr {[llength $unrouted] == 0}] "every net is routed[expr {[llength $unrouted] ? ", not [llength $unrouted]: [lrange $unrouted 0 9]" : ""}]"
# a net that bears an instance's name loses its parasitics where a SPEF reader takes NET:NODE for an instance's pin
set shadowed {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend shadowed [$net getName]
  }
}
check [expr {[llength $shadowed] == 0}] "no net bears an instance's name[expr {[llength $shadowed] ? ", not [llength $shadowed]: [lrange $shadowed 0 9]" : ""}]"
set opens [wiring_opens]
check [expr {$opens == 0}] "the wiring has no open ($opens faults)"
source flow/common/drc_markers.tcl
set markers [drc_markers $::env(SPE_OUT)/flow_check_drc.rpt]
check [expr {$markers == 0}] "the router finds $markers DRC violations"

