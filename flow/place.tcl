# -----------------------------------------------------------------------------
# place.tcl
# Placement stage: global placement, scan stitching, legalization, repair
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/reports.tcl

load_stage 2_floorplan
hook place_settings

# First global placement, timing driven
global_placement -timing_driven -density $place_density

# Scan chains by location, then port buffers. A level with chains of its own
# (the top, whose quadrant chains pass through) stitches them itself.
if {[file exists $level_dir/scan_stitch.tcl]} {
  source $level_dir/scan_stitch.tcl
} else {
  source flow/scan_stitch.tcl
}
estimate_parasitics -placement
buffer_ports

# Legalize and repair
detailed_placement
estimate_parasitics -placement
if {[info exists max_wire_length]} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
repair_tie_fanout -separation 1.0 [lindex $::env(TIE_CELLS) 0]/[lindex $::env(TIE_CELLS) 1]
repair_tie_fanout -separation 1.0 [lindex $::env(TIE_CELLS) 2]/[lindex $::env(TIE_CELLS) 3]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_utilization
report_design_area
save_stage 3_place 1
