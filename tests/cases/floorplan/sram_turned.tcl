# -----------------------------------------------------------------------------
# sram_turned.tcl
# A top SRAM turned by 90 degrees
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: orientation

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} break
}
$inst setPlacementStatus PLACED
$inst setOrient R90
