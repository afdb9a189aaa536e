# -----------------------------------------------------------------------------
# sram_facing_edge.tcl
# A west-column SRAM of the quadrant turned to face the die's edge
# -----------------------------------------------------------------------------
# level: lfc_quadrant
# fails: sram_pins

set block [ord::get_db_block]
set west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {$west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} {
    set west $inst
  }
}
$west setPlacementStatus PLACED
$west setOrient R0
