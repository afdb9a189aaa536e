# -----------------------------------------------------------------------------
# slvt_heavy.tcl
# Half of the top's LVT cells turned to their SLVT twins
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: slvt_cluster

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
  if {[incr count] % 2} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst getPlacementStatus] ne "FIRM"} {
    $inst swapMaster $master
  }
}
