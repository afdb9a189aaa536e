# -----------------------------------------------------------------------------
# keepout_cell.tcl
# A top cell moved into the south-east keep-out
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: keepout_cells

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$die xMax] - 20000}] 5130
