# -----------------------------------------------------------------------------
# late_latch.sdc
# Quadrant constraints with one tile's high latch clocked 100 ps late
# -----------------------------------------------------------------------------
# fails: neighbours
# says: worst ([7-9][0-9]|[0-9]{3})\.[0-9] ps

source constraints/lfc_quadrant.sdc

# Wire from the leaf buffer to the clock pin of one high latch of row 3
foreach cell [get_cells -hierarchical * -filter "ref_name =~ DHL*"] {
  if {[regexp {^g_row\[3\]\.u_row\.g_site\[2\]\.} [get_full_name $cell]]} break
}
set late_pin [get_pins [get_full_name $cell]/CLK]
set late_net [get_nets -of_objects $late_pin]
set leaf     [get_pins -of_objects $late_net -filter "direction == output"]
set_assigned_delay -net -from $leaf -to $late_pin 100
