# -----------------------------------------------------------------------------
# link_pin_south.tcl
# One chip link pin moved to the south edge
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: pins

set bpin [lindex [[[ord::get_db_block] findBTerm {link_in[0]}] getBPins] 0]
foreach box [$bpin getBoxes] {
  set layer [$box getTechLayer]
}
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [[ord::get_db_block] findBTerm {link_in[0]}]]
odb::dbBox_create $bpin $layer 30000 0 30024 84
$bpin setPlacementStatus FIRM
