# -----------------------------------------------------------------------------
# scan_broken.tcl
# One top scan flop's SI cut from the chain
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: scan

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm SI] disconnect
