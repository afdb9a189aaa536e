# -----------------------------------------------------------------------------
# views.tcl
# Parasitics, timing view and abstract at one corner
# -----------------------------------------------------------------------------
# One session a corner, so that each timing view keeps its own corner's
# clock-to-output. The constraints are read without driving cells, since
# the model would count the clock port's driver into every arc.

set_thread_count $::env(THREADS)

set top    $::env(TOP)
set corner [string tolower $::env(CORNER)]
set out    $::env(OUT_DIR)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# Extraction
# The kit's rules hold one model, which serves every corner
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# Constraints after the clock tree, without driving cells
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Timing view
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# Netlist and abstract, once
# The keep-out's routing blockages would make every layer up to Pad count as
# used over the whole die, so they are noted for the abstract, which leaves
# them open to the chip, and taken out of this session first.
if {$corner eq "ss"} {
  write_verilog $::env(NETLIST_FROM_DATABASE)

  set block [ord::get_db_block]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
    odb::dbObstruction_destroy $obstruction
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  set channel [open $::env(KEEPOUT_FILE) w]
  puts $channel [join [lsort -unique $keepout] \n]
  close $channel

  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
}

puts "views: $corner written from $::env(DATABASE)"
