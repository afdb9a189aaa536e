# -----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level to a gate netlist
# -----------------------------------------------------------------------------

set top        $::env(TOP)
set netlist    $::env(NETLIST)
set report_dir $::env(REPORT_DIR)
set stages_dir $::env(STAGES_DIR)
file mkdir $report_dir

set_thread_count $::env(THREADS)

# Libraries: sequential and clock cells first, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Registers stay by name and polarity, so that later checks can follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set rtl_files {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend rtl_files [string trim $line]
  }
}
close $list
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$rtl_files

# Constraints of the functional mode
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# Build
file delete -force $stages_dir
synthesize -effort high -stages $stages_dir

# Reports
report_results > $report_dir/synth_results.rpt
report_estimate > $report_dir/synth_estimate.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
write_register_record $report_dir/synth_registers.tsv

write_netlist $netlist
