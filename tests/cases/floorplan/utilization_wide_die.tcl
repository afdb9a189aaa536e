# -----------------------------------------------------------------------------
# utilization_wide_die.tcl
# Top die widened by 4%, its contents left in place
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: utilization

set block [ord::get_db_block]
set die   [$block getDieArea]
set wider [expr {round(1.04 * [$die xMax])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
