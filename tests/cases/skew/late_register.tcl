# -----------------------------------------------------------------------------
# late_register.tcl
# One top register moved 480 um from its clock leaf
# -----------------------------------------------------------------------------
# level: lfc_cluster
# stage: 4_cts
# fails: skew

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_link_port.to_switch* [$inst getName]]} break
}
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y - 480000}]
