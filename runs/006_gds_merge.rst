=========================================
Run 006: GDS merge against the database
=========================================

Run 003 found the quadrant's GDS missing every wire and every cell place of
the database. The merge read the DEF into a layout at 0.001 um a unit and then
the kit's cell GDS at 0.00025 um, and the layout took the finer unit without
rescaling what it already held, so the whole design shrank fourfold
(52.4 x 81.8 um against a die of 209.7 x 327.2 um). It also wrote the unused
library cells as extra top cells, and kept its own layer list, which stopped
at M7.

The merge now loads the kit's KLayout technology for its unit, layer map and
LEF and DEF settings, with the LEF paths made absolute, clears every library
cell before the cell GDS is read, stops on a change of unit or on an empty
cell that is not a listed macro, and writes only the design's tree. Each of
the two stops was seen to fail on a bad input.

The table below gives the sign-off command's deck checks on a GDS rebuilt from
the same final DEF.

==========================  =====================  =====================
Item                        Before                 After
==========================  =====================  =====================
lvs gds/wires               5,034,376 missing      0
lvs gds/cells               1,670,850 differ       0
lvs opens, shorts, ports    not traced             0, 0, 0 of 313
drc                         not read               1 marker
==========================  =====================  =====================

The one DRC marker is rule V0.M1.AUX.3 at (161.65, 111.92), on an AO22x1 cell
whose horizontal M1 pin the router crossed with an 18 nm vertical M1 stub and
two vias over a V0 of the cell, and it stays open. The deck ran 258 rules on
139 of 693 windows; 36,769 markers of the eleven rules that stock blocks also
break are not judged. The top's GDS does not yet merge the quadrant's GDS.
