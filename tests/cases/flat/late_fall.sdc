# -----------------------------------------------------------------------------
# late_fall.sdc
# Quadrant constraints with one latch's falling clock edge 150 ps late
# -----------------------------------------------------------------------------
# fails: duty
# says: to (1[4-9][0-9]|[2-9][0-9]{2})\.[0-9] ps

source constraints/lfc_quadrant.sdc

# Falling edge alone on the wire from the leaf buffer to one low latch
set late_cell [lindex [get_cells -hierarchical * -filter "ref_name =~ DLL*"] 0]
set late_pin  [get_pins [get_full_name $late_cell]/CLK]
set late_net  [get_nets -of_objects $late_pin]
set leaf      [get_pins -of_objects $late_net -filter "direction == output"]
set_assigned_delay -net -fall -from $leaf -to $late_pin 150
