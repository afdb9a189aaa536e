# -----------------------------------------------------------------------------
# pins.tcl
# Quadrant pins, all on the south (port) edge
# -----------------------------------------------------------------------------
# The gs_* and fuse_repair bits of a row stand under the channel that holds
# the row. The fold interface, clock, reset and scan pins, and those of a row
# split between channels A and B, stand under the SRAM pair between those
# channels, above which the port band holds their registers.

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bottom_region {span} {
  lassign $span left right
  return [format "bottom:%.3f-%.3f" [expr {$left + 1.0}] [expr {$right - 1.0}]]
}

# Row pins by the region that holds the row
proc row_pins {row} {
  set names {}
  for {set bit [expr {16 * $row}]} {$bit < 16 * ($row + 1)} {incr bit} {
    lappend names "gs_in\[$bit\]" "gs_out\[$bit\]"
  }
  for {set bit [expr {3 * $row}]} {$bit < 3 * ($row + 1)} {incr bit} {
    lappend names "fuse_repair\[$bit\]"
  }
  return $names
}

set channel_index 0
foreach channel_span $channels {
  set names {}
  foreach row [lindex $channel_rows $channel_index] {
    if {[lsearch -exact $split_rows $row] < 0} {
      lappend names {*}[row_pins $row]
    }
  }
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region [bottom_region $channel_span]
  }
  incr channel_index
}

set names {}
foreach pattern {fclk frst_n seq_* ld_* scan_*} {
  lappend names {*}[port_bits $pattern]
}
foreach row $split_rows {
  lappend names {*}[row_pins $row]
}
set_io_pin_constraint -pin_names $names -region [bottom_region $middle_span]

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
  -min_distance $pin_spacing -corner_avoidance 2
