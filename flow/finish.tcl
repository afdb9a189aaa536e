# -----------------------------------------------------------------------------
# finish.tcl
# Final stage: last hold repair, fill, final database, DEF and netlist
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage 6_eco
clock_tree_done

# Hold on a full extraction in a fresh session, which reads some scan-shift
# paths worse than the routing session did; new buffers are routed at once
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_wires
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}[pin_access_options] \
  -output_drc $report_dir/7_finish_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 7_finish 1
write_def $build_dir/final.def
write_verilog $build_dir/final.v
