# -----------------------------------------------------------------------------
# quadrant_wire_m6.tcl
# A quadrant signal wire on M6, above the quadrant's layers
# -----------------------------------------------------------------------------
# level: lfc_quadrant
# fails: layers

set block [ord::get_db_block]
set net   [odb::dbNet_create $block stray_m6]
set wire  [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M6] ROUTED
$encoder addPoint 20000 100032
$encoder addPoint 60000 100032
$encoder end
