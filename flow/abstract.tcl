# -----------------------------------------------------------------------------
# abstract.tcl
# LEF and one corner's timing view of a saved stage
# -----------------------------------------------------------------------------
# One session a corner, so that each view keeps its own corner's delays.
# The constraints are read without driving cells: the level above brings its
# own drivers, and a driver here would count into every arc.

set ::env(SDC_NO_DRIVERS) 1
source flow/common.tcl

set stage  $::env(STAGE)
set corner [string tolower $::env(CORNER)]
set out    $build_dir/abstract
file mkdir $out

load_stage $stage
if {[stage_number $stage] >= 4} {
  clock_tree_done
}
stage_parasitics $stage

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
puts "abstract: $stage, corner $corner"
