# -----------------------------------------------------------------------------
# groute.tcl
# Global route stage: routes, congestion, repair on routed estimates
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/reports.tcl

load_stage 4_cts
clock_tree_done

set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route settings of the level, where its settings name a script
if {[info exists groute_script]} {
  source $groute_script
}

foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/5_groute_congestion.rpt

estimate_parasitics -global_routing

# Repair on routed estimates, then route the changes again
repair_timing -setup -repair_tns 100 {*}$groute_setup_options
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/5_groute_congestion_final.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_utilization
save_stage 5_groute
