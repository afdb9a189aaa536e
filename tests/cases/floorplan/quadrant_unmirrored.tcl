# -----------------------------------------------------------------------------
# quadrant_unmirrored.tcl
# North-east quadrant left in R0, its port edge away from the arm
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: orientation

set inst [[ord::get_db_block] findInst u_quad_ne]
$inst setPlacementStatus PLACED
$inst setOrient R0
