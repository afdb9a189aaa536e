# -----------------------------------------------------------------------------
# common.tcl
# Kit, level settings and helpers shared by the stages
# -----------------------------------------------------------------------------

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set level_dir  $::env(LEVEL_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built 0

set_thread_count $::env(THREADS)

# Tool hooks: commands of the place-and-route tool beyond OpenROAD's
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Runs hook_NAME if the tool layer defines it; returns 1 if it did
proc hook {name args} {
  if {[llength [info commands ::hook_$name]]} {
    ::hook_$name {*}$args
    return 1
  }
  return 0
}

# Defaults, which a level's settings.tcl may override
set macro_halo         2.0
set tap_distance       25
set place_density      0.60
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root           BUFx12f_ASAP7_75t_L
set cts_max_skew       60
set cts_options       {}
set hold_margin        10
set routed_hold_margin 10
set sram_master        fakeram7_64x256
set sram_clock_pin     clk
set sram_clock_buffer  BUFx8_ASAP7_75t_L
set clock_sink_masters {^(SDF[HL]|DFF|DHL|DLL)}
set signal_layers      M1-M7
set clock_layers       M3-M7
set layer_adjust       {}
set wire_estimate_from_rules 1
set groute_setup_options {}

# Level settings
if {[file exists $level_dir/settings.tcl]} {
  source $level_dir/settings.tcl
}

# -----------------------------------------------------------------------------
# Loading and saving
# -----------------------------------------------------------------------------
# The slow corner, and the fast one beside it where the make rules give its
# libraries, so that repairs see setup and hold where each binds
proc read_libraries {} {
  if {[info exists ::env(LIB_FILES_FAST)] && $::env(LIB_FILES_FAST) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(LIB_FILES_FAST) {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  }
}

proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
}

proc set_wire_values {} {
  source $::env(RC_FILE)
  if {[info exists ::clock_rc_layer]} {
    set_wire_rc -clock -layer $::clock_rc_layer
  }
  if {$::wire_estimate_from_rules} {
    hook wire_values $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  set_dont_use $::env(DONT_USE)
  if {[info exists ::repair_dont_use]} {
    set_dont_use $::repair_dont_use
  }
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints
  set_wire_values
}

proc save_stage {stage {def 0}} {
  write_db $::build_dir/$stage.odb
  if {$def} {
    write_def $::build_dir/$stage.def
  }
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Snaps a length in microns up to a multiple of step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Clock tree state after the tree is built: propagated clocks, and the
# constraints read again so that port budgets count from the mean arrival
proc clock_tree_done {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Extracted parasitics of routed wires, annotated for timing
proc extract_wires {} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {![hook extract $rules]} {
    extract_parasitics -ext_model_file $rules
  }
}

# Options of detailed_route for the way into cell pins, from the level's
# via_in_pin_layers where it sets them
proc pin_access_options {} {
  if {![info exists ::via_in_pin_layers]} {
    return {}
  }
  lassign [split $::via_in_pin_layers -] bottom top
  return [list -via_in_pin_bottom_layer $bottom -via_in_pin_top_layer $top]
}

# Stage number of a saved stage name (3_place -> 3)
proc stage_number {stage} {
  return [lindex [split $stage _] 0]
}

# Parasitics that a saved stage supports: extracted once routed, estimated
# from global routes or from placement before that, none before placement
proc stage_parasitics {stage} {
  set number [stage_number $stage]
  if {$number < 3} {
    return
  }
  if {$number >= 6} {
    extract_wires
  } elseif {$number >= 5} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
