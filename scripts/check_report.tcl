# a failure whose key stands in the open-items file named by SPE_PENDING is reported as open and does
# not fail the run; without SPE_PENDING every failure counts
set listed {}
if {[info exists ::env(SPE_PENDING)] && $::env(SPE_PENDING) ne ""} {
  set file [open $::env(SPE_PENDING)]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend listed $key
    }
  }
  close $file
}

set checked 0
set failures 0
set open_failures 0
set key_failed [dict create]

proc check {key ok text} {
  global checked failures open_failures listed key_failed
  incr checked
  if {$ok} {
    puts "PASS: $text"
    if {![dict exists $key_failed $key]} {
      dict set key_failed $key 0
    }
  } elseif {$key in $listed} {
    puts "OPEN $key: $text"
    dict set key_failed $key 1
    incr open_failures
  } else {
    puts "FAIL $key: $text"
    dict set key_failed $key 1
    incr failures
  }
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc finish {} {
  global checked failures open_failures listed key_failed
  foreach key $listed {
    if {[dict exists $key_failed $key] && ![dict get $key_failed $key]} {
      puts "note: $key is listed as open and passes"
    }
  }
  puts "checked $checked items, $failures failed, $open_failures open"
  exit [expr {$failures > 0}]
}
