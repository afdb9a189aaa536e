===============================
Run 002: quadrant layout to GDS
===============================

The quadrant at seven tile rows was taken from synthesis through floorplan,
scan swap and stitching, placement, clock tree, global and detailed routing to
the final database and GDS, with eight threads, over commits b134e47 to
aad3f7a. The floorplan stands the 21 SRAMs in four columns (6, 5, 4 and 6 from
the west, R0 and MY only) beside two logic channels of 37.3 um, with row 3 as a
middle row at the south end, and a 20.5 um port band. The core is
207.6 x 325.1 um.

The table below follows the worst slack of the functional mode at SS through
the stages as the runs went.

=====================  =========  =========  ==========  ===================================
Stage                  Setup WNS  TNS        Hold WNS    Change that followed
=====================  =========  =========  ==========  ===================================
placement, first       -234.7 ps  -835.6 ps  0           high-effort synthesis of the loop
placement              -20.9 ps   -182.8 ps  0
global route, first    -694.8 ps  -182 ns    -221.9 ps   tree and routed repair rebuilt
global route           -31.0 ps   -1,299 ps  0
detailed route         0          0          -48.4 ps    routed hold repair
detailed route         0          0          -7.2 ps     last hold repair in a fresh session
final                  0          0          0
=====================  =========  =========  ==========  ===================================

The first global route failed because the tree hung the SRAM clock pins on a
branch of its own, which arrived apart from the registers they feed. The SRAM
clock pins now come off the net before the tree and each gets its own buffer
beside the nearest leaf buffer afterwards. The tree then reported a latency of
233 to 250 ps and 17.7 ps of skew, with 43.5 ps of slew at the registers.
Routed hold was the last miss and was closed by a hold repair on extracted
wires, in a session of its own, with both corners loaded.

Scan: 5,933 flops in four chains of 1,483 or 1,484. The router reported no
violation. Utilization is 58.7% of the core counting the SRAMs, but only 20%
of the rows outside them, because the SRAM columns set the outline.

Not done in this run: the outline is not yet the near-square shape the die
needs (run 004), and the skew check reads 99.6 ps of spread on the final
database against the 17.7 ps that the tree reported, which is still to be
explained.
