# -----------------------------------------------------------------------------
# late_latch.tcl
# One high latch of a tile moved 100 um from its leaf
# -----------------------------------------------------------------------------
# level: lfc_quadrant
# stage: 4_cts
# fails: neighbours

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^g_row\\?\[3\\?\]\.u_row\.g_site\\?\[2\\?\]\..*u_hi\.u_latch$} [$inst getName]]} break
}
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
set top [[$block getDieArea] yMax]
$inst setLocation $x [expr {$y > $top / 2 ? $y - 100000 : $y + 100000}]
