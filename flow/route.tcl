# -----------------------------------------------------------------------------
# route.tcl
# Detailed route stage
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage 5_groute
clock_tree_done

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
set pin_options [pin_access_options]

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$pin_options \
  -output_drc $report_dir/6_route_drc.rpt -verbose 1

# Timing and hold on extracted wires, where the tool layer can route again
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
hook routed_repair $routed_hold_margin $rules $pin_options

# Hold once more on a full extraction, then route the new buffers
extract_wires
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$pin_options \
  -output_drc $report_dir/6_route_drc_eco.rpt -verbose 1

save_stage 6_route
