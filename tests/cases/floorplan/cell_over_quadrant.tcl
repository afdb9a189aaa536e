# -----------------------------------------------------------------------------
# cell_over_quadrant.tcl
# A top cell moved over the south-west quadrant
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: quadrant_cells

set block [ord::get_db_block]
set box   [[$block findInst u_quad_sw] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + 50000}] [expr {[$box yMin] + 50220}]
