# -----------------------------------------------------------------------------
# late_register.sdc
# Quadrant constraints with one register clocked 300 ps late
# -----------------------------------------------------------------------------
# fails: skew
# says: spread ([3-9][0-9]{2}|[0-9]{4,})\.

source constraints/lfc_quadrant.sdc

# Wire from the leaf buffer to one flop's clock pin
set late_pin [lindex [all_registers -rise_clock fclk -edge_triggered -clock_pins] 0]
set late_net [get_nets -of_objects $late_pin]
set leaf     [get_pins -of_objects $late_net -filter "direction == output"]
set_assigned_delay -net -from $leaf -to $late_pin 300
