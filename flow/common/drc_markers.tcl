# the router's own check, counted from the report it writes
proc drc_markers {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}
