# -----------------------------------------------------------------------------
# quadrant_pin_north.tcl
# One quadrant pin moved to the north edge
# -----------------------------------------------------------------------------
# level: lfc_quadrant
# fails: pins

set block [ord::get_db_block]
set bterm [$block findBTerm {gs_out[0]}]
set bpin  [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set top  [[$block getDieArea] yMax]
odb::dbBox_create $bpin $layer 20012 [expr {$top - 84}] 20036 $top
$bpin setPlacementStatus FIRM
