# -----------------------------------------------------------------------------
# wide_arm.tcl
# North-east quadrant moved 2 um east, widening the vertical arm
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: channels

set inst [[ord::get_db_block] findInst u_quad_ne]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 2000}] $y
