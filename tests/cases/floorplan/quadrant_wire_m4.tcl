# -----------------------------------------------------------------------------
# quadrant_wire_m4.tcl
# A top wire on M4 across the north-west quadrant
# -----------------------------------------------------------------------------
# level: lfc_cluster
# fails: quadrant_layers

set block [ord::get_db_block]
set box   [[$block findInst u_quad_nw] getBBox]
set net   [odb::dbNet_create $block stray_quadrant]
set wire  [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set y [expr {([$box yMin] + [$box yMax]) / 2 / 48 * 48 + 12}]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M4] ROUTED
$encoder addPoint [expr {[$box xMin] + 10000}] $y
$encoder addPoint [expr {[$box xMax] - 10000}] $y
$encoder end
