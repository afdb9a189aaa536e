# -----------------------------------------------------------------------------
# east_band_full.tcl
# Top cells piled into the east band beside the south-east quadrant
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: east_reserve

set block [ord::get_db_block]
set box   [[$block findInst u_quad_se] getBBox]
set x     [expr {[$box xMax] + 1000}]
set y     [expr {[$box yMin] + 2000}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  $inst setLocation $x $y
  set y [expr {$y + 270}]
  if {$y > [$box yMax] - 2000} {
    set y [expr {[$box yMin] + 2000}]
    set x [expr {$x + 500}]
  }
  if {$x > [$box xMax] + 10000} break
}
