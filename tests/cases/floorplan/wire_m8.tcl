# -----------------------------------------------------------------------------
# wire_m8.tcl
# A top signal wire on M8, above the top's layers
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: layers

set block [ord::get_db_block]
set net   [odb::dbNet_create $block stray_m8]
set wire  [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint 20000 100040
$encoder addPoint 60000 100040
$encoder end
