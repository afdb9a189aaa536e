# -----------------------------------------------------------------------------
# keepout_unblocked.tcl
# The keep-out's routing blockage on M4 removed
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: keepout_blockages

foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} {
    odb::dbObstruction_destroy $obstruction
  }
}
