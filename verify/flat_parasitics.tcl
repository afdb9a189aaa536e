# -----------------------------------------------------------------------------
# flat_parasitics.tcl
# SPEF of a saved stage at one corner
# -----------------------------------------------------------------------------
# A routed stage is extracted with the kit's rules. Before routing the file
# holds the estimates that the flow times that stage with, from the global
# routes or from the placement, with scan_en left free so that its tree gets
# estimates in both modes.

source flow/common.tcl

set stage  $::env(STAGE)
set spef   $::env(SPEF)
set number [stage_number $stage]
file mkdir [file dirname $spef]
file delete -force $spef

# ASAP7's rules hold one model, which serves every corner
set models {SS 0 TT 0 FF 0}
set model [dict get $models $::env(CORNER)]

if {$number >= 6} {
  read_db $build_dir/$stage.odb
  define_process_corner -ext_model_index $model $::env(CORNER)
  # Opens and shorts only warn here, as in the flow's own extraction: the
  # sign-off's routing check judges them
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
} elseif {$number >= 3} {
  load_stage $stage
  if {$number >= 4} {
    clock_tree_done
  }
  if {$number >= 5} {
    global_route -allow_congestion
    estimate_parasitics -global_routing -spef_file $spef
  } else {
    estimate_parasitics -placement -spef_file $spef
  }
} else {
  error "stage $stage has no placement to take parasitics from"
}

if {![file exists $spef]} {
  error "no SPEF written for $stage"
}
puts "parasitics: $stage at $::env(CORNER) in $spef"
