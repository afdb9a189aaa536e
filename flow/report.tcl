# -----------------------------------------------------------------------------
# report.tcl
# Timing of a saved stage in one mode
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/reports.tcl

set stage $::env(STAGE)
load_stage $stage
if {[stage_number $stage] >= 4} {
  clock_tree_done
}
stage_parasitics $stage
report_stage $stage $::env(SIGNOFF_MODE)
