# -----------------------------------------------------------------------------
# utilization_low.tcl
# Quadrant die doubled in height, its cells left as they were
# -----------------------------------------------------------------------------
# level: lfc_quadrant
# fails: utilization

set block [ord::get_db_block]
set die   [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {2 * [$die yMax]}]]
