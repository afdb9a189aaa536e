# -----------------------------------------------------------------------------
# late_latch.tcl
# One high latch of a tile moved 200 um from its leaf
# -----------------------------------------------------------------------------
# level: lfc_quadrant
# stage: 4_cts
# fails: neighbours
# says: worst ([6-9][0-9]|[0-9]{3})\.[0-9] ps

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^g_row\\?\[3\\?\]\.u_row\.g_site\\?\[2\\?\]\..*u_hi\.u_latch$} [$inst getName]]} break
}
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
set top [[$block getDieArea] yMax]
$inst setLocation $x [expr {$y > $top / 2 ? $y - 200000 : $y + 200000}]
