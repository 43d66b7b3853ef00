# The layout tool's own commands, behind the names that the layout scripts call. A flow on another tool
# defines the same three procedures with its own commands.

# mends, in place, the DRC markers that detailed routing left
proc route_mend {} {
  finish_route
}

# repairs setup and hold on the routed design from extracted parasitics (RULES: the extraction rules file),
# aiming at SETUP_MARGIN of setup and HOLD_MARGIN of hold, and routes the touched nets again
proc routed_timing_repair {rules hold_margin {setup_margin 0}} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin -setup_margin $setup_margin
}

# the number of opens in the routed wiring
proc wiring_opens {} {
  return [check_wiring]
}

# estimates from here on follow the extraction rules in RULES, wire widths of non-default rules included,
# instead of the per-layer values of the platform's RC script
proc estimates_from_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# setup repair before detailed routing that takes out no buffers: with buffer removal the top's repair
# rebuffered up to about 5,700 nets at once and left reset and line paths up to 770 ps short
proc placed_setup_repair {} {
  repair_timing -setup -skip_buffer_removal
}
