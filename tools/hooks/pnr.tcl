# -----------------------------------------------------------------------------
# pnr.tcl
# Commands of laypnr beyond OpenROAD's, called by the flow's stages
# -----------------------------------------------------------------------------

# Placement: normal effort, sign-off's view of derates and crosstalk
proc hook_place_settings {} {
  set_effort normal
}

# Clock tree with a bound on skew, which laypnr would otherwise spend on
# timing
proc hook_clock_tree {buffers root max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew
}
