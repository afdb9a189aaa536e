# -----------------------------------------------------------------------------
# wire_rc.tcl
# Wire estimates of the top: kit values, signals on M6 and M7
# -----------------------------------------------------------------------------

source $::kit_rc_file

# The top's long hops cross the quadrants, where only M6 and M7 are free, so
# its signal wires are estimated as those layers; the kit's figure is that of
# a block routed on M2 to M5, which puts buffers every 150 um where no cell
# may stand
set_wire_rc -signal -layers {M6 M7}

# Estimates keep to the top's layers once the tracks stand: left to all
# the kit's layers, those that cross a quadrant read as no number, and the
# timer then leaves their wires out
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
