# -----------------------------------------------------------------------------
# late_bank.tcl
# One quadrant bank flop moved 250 um from its leaf
# -----------------------------------------------------------------------------
# level: lfc_quadrant
# stage: 4_cts
# fails: skew
# says: spread ([1-9][0-9]{2})\.[0-9] ps

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^g_row\\?\[3\\?\]\.u_row\.g_site\\?\[1\\?\]\..*lut_select_bank} [$inst getName]]} break
}
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
set top [[$block getDieArea] yMax]
$inst setLocation $x [expr {$y > $top / 2 ? $y - 250000 : $y + 250000}]
