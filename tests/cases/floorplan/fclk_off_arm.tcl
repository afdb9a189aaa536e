# -----------------------------------------------------------------------------
# fclk_off_arm.tcl
# The fold clock pin moved to the south-west corner
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: pin_places

set bterm [[ord::get_db_block] findBTerm fclk]
set bpin  [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 20000 0 20024 84
$bpin setPlacementStatus FIRM
