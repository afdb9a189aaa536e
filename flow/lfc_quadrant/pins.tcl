# -----------------------------------------------------------------------------
# pins.tcl
# Quadrant pins, all on the south (port) edge
# -----------------------------------------------------------------------------
# The gs_* and fuse_repair bits of a row stand under the channel that holds
# the row; the fold interface, clock, reset and scan pins, and those of a
# middle row, stand under the middle SRAM pair, above which the port band
# holds their registers.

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

for {set channel_index 0} {$channel_index < 2} {incr channel_index} {
  set names {}
  foreach row [lindex $channel_rows $channel_index] {
    lappend names {*}[row_pins $row]
  }
  set_io_pin_constraint -pin_names $names -region [bottom_region [lindex $channels $channel_index]]
}

set names {}
foreach pattern {fclk frst_n seq_* ld_* scan_*} {
  lappend names {*}[port_bits $pattern]
}
if {$middle_row >= 0} {
  lappend names {*}[row_pins $middle_row]
}
set_io_pin_constraint -pin_names $names -region [bottom_region $middle_span]

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
  -min_distance $pin_spacing -corner_avoidance 2
