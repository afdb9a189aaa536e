# -----------------------------------------------------------------------------
# route.tcl
# Detailed route stage
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage 5_groute
clock_tree_done

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $report_dir/6_route_drc.rpt -verbose 1

# Timing and hold on extracted wires, where the tool layer can route again
hook routed_repair $routed_hold_margin $::env(PLATFORM_DIR)/rcx_patterns.rules

save_stage 6_route
