# -----------------------------------------------------------------------------
# lfc_cluster_revb.sdc
# Revision B: chip link on the east edge
# -----------------------------------------------------------------------------
# Units: ps and fF. Revision A's constraints hold unchanged except for the
# chip link, which moves to the east edge with a 50% budget each way.

source [file join [file dirname [info script]] lfc_cluster.sdc]

# -----------------------------------------------------------------------------
# Chip link, east edge
# -----------------------------------------------------------------------------
# These replace revision A's link delays of the same clock and edge. Shift
# mode keeps the scan budget of revision A.
if {$mode ne "shift"} {
  set link_budget 417
}

set_input_delay  {*}$fclk_outside -max $link_budget $link_inputs
set_input_delay  {*}$fclk_outside -min 0            $link_inputs
set_output_delay {*}$fclk_outside -max $link_budget $link_outputs
set_output_delay {*}$fclk_outside -min 0            $link_outputs
