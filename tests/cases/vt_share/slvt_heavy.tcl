# -----------------------------------------------------------------------------
# slvt_heavy.tcl
# Every LVT and RVT cell of the top turned to its SLVT twin
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: slvt_cluster

foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst getPlacementStatus] ne "FIRM"} {
    $inst swapMaster $master
  }
}
