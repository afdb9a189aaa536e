# -----------------------------------------------------------------------------
# pnr.tcl
# Commands of laypnr beyond OpenROAD's, called by the flow's stages
# -----------------------------------------------------------------------------

# Wire estimates that foretell extraction by the kit's rules
proc hook_wire_values {rules} {
  set_extraction_rules_file $rules
}

# Placement at normal effort
proc hook_place_settings {} {
  set_effort normal
}

# Clock tree with a bound on skew, which laypnr would otherwise spend on
# timing
proc hook_clock_tree {buffers root max_skew args} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew {*}$args
}

# Timing and hold repaired on extracted wires, each round routed and
# extracted anew
proc hook_routed_repair {hold_margin rules {route_args {}}} {
  set options [list -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]]
  if {[llength $route_args]} {
    lappend options -route_args $route_args
  }
  repair_routed_timing {*}$options
}

# Extraction that timing reads at once, without a SPEF round trip
proc hook_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Every port keeps a buffer of its own through all later repairs
proc hook_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Setup repair on global routes gives long late nets wider wires, up to this
# many times the least width
proc hook_wide_late_nets {widths} {
  set_opt_config -wide_late_nets $widths
}
