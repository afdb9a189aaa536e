# -----------------------------------------------------------------------------
# die_area_large.tcl
# Top die grown 1% in height, its contents left in place
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: die_area

set block [ord::get_db_block]
set die   [$block getDieArea]
set taller [expr {round(1.01 * [$die yMax])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $taller]
