# usage: SPE_IN=FINAL.odb SPE_SDC=MODE.sdc SPE_MODE=NAME SPE_PENDING=signoff/pending with the flow's views in SPE_*
# and SPE_CORNER=slow|typical|fast (see flow/flow.mk); the layout checks run in the mode func at the slow corner,
# timing in every mode and corner
set level $::env(SPE_LEVEL)
set mode $::env(SPE_MODE)

set failures 0
set checked 0
proc check {ok item} {
  global failures checked
  incr checked
  if {$ok} {
    puts "PASS: $item"
  } else {
    puts "FAIL: $item"
    incr failures
  }
}

# a row of the pending list names a level and a check, such as spe_scatter:slack or spe_scatter:slack:hold/func/fast
set pending {}
if {[file exists $::env(SPE_PENDING)]} {
  set file [open $::env(SPE_PENDING)]
  foreach line [split [read $file] \n] {
    if {[regexp {^([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}
proc pending {check item} {
  global pending level
  foreach key $pending {
    set parts [split $key :]
    if {[llength $parts] < 2 || ![string match [lindex $parts 0] $level] || [lindex $parts 1] ne $check} continue
    if {[llength $parts] == 2 || [string match [lindex $parts 2] $item]} {
      return 1
    }
  }
  return 0
}

source $::env(SPE_LAYOUT_HOOKS)
read_lef $::env(SPE_TECH_LEF)
foreach lef [concat $::env(SPE_CELL_LEFS) $::env(SPE_MACRO_LEFS) $::env(SPE_BLOCK_LEFS)] {
  read_lef $lef
}
# one corner a session, as sign-off times them: the port budgets then count from the register nearest that
# corner's mean clock arrival, which a session with several corners can't do at each of them
set corners [list $::env(SPE_CORNER)]
foreach corner $corners {
  set libs [concat $::env(SPE_LIBS_[string toupper $corner]) $::env(SPE_MACRO_LIBS)]
  foreach lib $::env(SPE_BLOCK_LIBS) {
    lappend libs [string map [list _slow. _$corner.] $lib]
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
read_db $::env(SPE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints: every pattern of every object query in the SDC finds something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::flow_check_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::flow_check_COMMAND {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args || [llength $args] == 0} {
      return $found
    }
    foreach pattern [lindex $args end] {
      if {[llength [::flow_check_COMMAND -quiet {*}[lrange $args 0 end-1] [list $pattern]]] == 0} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return $found
  }]
}
set ::clock_tree_built 1
read_sdc $::env(SPE_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::flow_check_$command ::$command
}
check [expr {[llength $unmatched] == 0}] "every object that $::env(SPE_SDC) names exists[join [lmap query $unmatched {string cat "; nothing for " $query}] {}]"

# the timer also lists inputs that the RTL leaves unread, flop inputs held by a tie cell, and the reset
# synchronizers' first stages, which only a path delay bounds; every other name is a real unconstrained endpoint
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp -nocase {unconstrained|warning} $name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [regexp {^TIE(HI|LO)} [get_property [get_cells -of_objects $drivers] ref_name]]} continue
    set bounded [find_timing_paths -to $pin -path_delay max]
    if {[llength $bounded] && [sta::time_sta_ui [[lindex $bounded 0] required]] < 1e6} continue
  }
  lappend unconstrained $name
}
check [expr {[llength $unconstrained] == 0}] "no unconstrained endpoint in $mode[expr {[llength $unconstrained] ? ": [join $unconstrained {, }]" : ""}]"

# timing on the routed metal at every corner
set parasitics [file rootname $::env(SPE_IN)].spef
if {[file exists $parasitics]} {
  set reload [list read_spef $parasitics]
} else {
  set reload [list extract_parasitics -ext_model_file $::env(SPE_KIT)/rcx_patterns.rules -for_timing]
}
{*}$reload
# the port budgets' reference register is picked again on these parasitics, as sign-off picks it
read_sdc $::env(SPE_SDC)
{*}$reload
foreach corner $corners {
  foreach {side check_name} {max setup min hold} {
    set slack [sta::worst_slack -$side]
    set item $check_name/$mode/$corner
    set ok [expr {$slack >= 0 || [pending slack $item]}]
    check $ok [format "%s slack %.1f ps%s" $item $slack [expr {$slack < 0 && $ok ? ", listed as pending" : ""}]]
  }
}

# the layout itself is checked once, in the mode func at the slow corner
if {$mode eq "func" && $corner eq "slow"} {
  source flow/common/layout_check.tcl
}

puts "checked $checked items, $failures failed"
if {$failures > 0} {
  exit 1
}
