# -----------------------------------------------------------------------------
# keepout_wire.tcl
# A signal wire on M3 run into the keep-out
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: keepout_wires

set block [ord::get_db_block]
set die   [$block getDieArea]
set net   [odb::dbNet_create $block stray_keepout]
set wire  [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint [expr {[$die xMax] - 10008}] 2000
$encoder addPoint [expr {[$die xMax] - 10008}] 40000
$encoder end
