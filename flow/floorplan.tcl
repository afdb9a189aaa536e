# -----------------------------------------------------------------------------
# floorplan.tcl
# Floorplan stage: outline, macros, pins, taps, grid, scan swap
# -----------------------------------------------------------------------------

source flow/common.tcl

read_kit_lefs
read_libraries
read_verilog $build_dir/synth.v
link_design $level
read_constraints
set_wire_values

# Outline, rows and macros of the level
source $level_dir/floorplan.tcl
source $::env(TRACKS_FILE)

# Pins
source $level_dir/pins.tcl

# Taps, then the supply grid
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $level_dir/pdn.tcl

# Scan flops in place of the plain ones
source flow/scan_swap.tcl

# Reports
report_design_area > $report_dir/2_floorplan_area.rpt
report_design_area

save_stage 2_floorplan 1
