# -----------------------------------------------------------------------------
# finish.tcl
# Final stage: fill, supply connections, final database, DEF and netlist
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage 6_route
clock_tree_done

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 7_finish 1
write_def $build_dir/final.def
write_verilog $build_dir/final.v
