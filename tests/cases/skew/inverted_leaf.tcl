# -----------------------------------------------------------------------------
# inverted_leaf.tcl
# One latch leaf of the quadrant's tree made an inverter
# -----------------------------------------------------------------------------
# level: lfc_quadrant
# stage: 4_cts
# fails: duty
# says: from -[4-9][0-9]{2}\.[0-9]

set block [ord::get_db_block]
set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set latches 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      incr latches
    }
  }
  if {$latches} break
}
$inst swapMaster $inverter
