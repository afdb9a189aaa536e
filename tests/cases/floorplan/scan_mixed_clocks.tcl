# -----------------------------------------------------------------------------
# scan_mixed_clocks.tcl
# A cclk flop's clock pin moved onto the fold clock
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: scan

set block [ord::get_db_block]
set fold  [$block findNet fclk]
foreach inst [$block getInsts] {
  if {[string match *u_loader.rp_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} break
}
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect $fold
