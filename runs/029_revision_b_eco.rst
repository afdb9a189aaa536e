====================================================================
Run 029: revision B by ECO on revision A's routed top
====================================================================

Revision B moves the chip link to the east edge (specification section 15).
The ECO stage (``make eco-revb``, script ``eco/revb.tcl``) was run on the
final database of run 021 with the constraints of revision B at four
threads. It moves the 512 link pins to M4 of the east edge between the
keep-out and the ``nbe_`` window, the 520 port registers into the east band
below that window, the buffer at each pin, and the gate in front of each
output register's data input. Buffers that served revision A's north edge
are removed, and the registers' clock pins join the east band's leaves.
Repair then works only on the nets that changed, on global-route
estimates, and the slacks below are those estimates.

Earlier tries of the same session shaped the script. Repair left free on
every net, on global-route estimates, put 8,071 buffers into 6,795 nets,
most of them revision A's, and its detailed route stood at 99,431
violations after its first pass. Held to the changed nets, it left the
output registers' reset gates by the switch registers in the arm, so each
reset crossed the arm twice (-131.9 ps); those gates now move with their
registers.

Result
======

The stage ran to its end twice. Neither result routes, and neither keeps
within the 8% bound of 2,892 added and moved cells.

================================  ====================  ====================
Figure                            Attempt 1             Attempt 2
================================  ====================  ====================
Rebuffering cells                 BUFx8 and up          BUFx12f and up
Cells moved                       1,560                 1,560
Cells removed                     3,954                 3,954
Cells added (repair)              3,219                 3,686
Added and moved                   4,779                 5,246
Setup after repair, SS            -54.4 ps              -36.6 ps
Hold after repair, FF             +9.8 ps               +8.6 ps
Router violations                 25,910 (router gave   46,530 after two
                                  up after 3 starts)    passes, stopped
================================  ====================  ====================

The moved cells are the 520 registers, 512 pin buffers, 256 reset gates and
272 inverters. Attempt 1's added cells, traced back to the register or pin
that each new chain starts from, are 1,209 buffers on the input registers'
nets (4.7 a net), 953 on the output switch registers' nets (3.7 a net), 595
delay cells for hold, nearly all on the input pins' paths, and 462 others. 1,652 of
them stand in the horizontal arm's east half, which revision A had already
filled with the switch registers, their multiplexers and the east
neighbour nets. The router's worst places are all in that stretch of the
arm (x 418 to 445 um).

Both attempts' ECO netlists are functionally right: attempt 1's, written
from its database, is equivalent to the RTL (``make eq-cluster
EQ_NETLIST=...``, EQUIVALENT with scan_en held 0, 8 s). The own check of
revision B (``make check-revb REVB_STAGE=6_eco``) passes on it: the pin
sides and order, the 417 ps budgets of all 512 link ports, and the port
registers' clock arrivals of 611.6 to 634.0 ps, within 14.4 ps of their
mean. That mean is 46 ps later than the mean over every fclk register
(580.1 ps) that the constraints count the budgets from, because each east
band leaf now clocks up to 74 registers. Its bad case (revision A's 333 ps
budgets) first passed, which showed that the check's expected budget shared
a name with the constraints' own variable. It now fails as it should.

``runs/029_revision_b_eco.png`` shows attempt 1's database (drawn by
``scripts/picture.py`` from a DEF written from ``6_eco.odb``, with the
cell and macro LEFs of ``make pictures``). Against ``doc/layout.png`` of
revision A, the north band is empty and the east band beside the SE
quadrant and the arm's east half are full.

Cause
=====

Every link net now runs along the horizontal arm's east half, from the east
band to loads spread over the whole arm. Revision A fed the same loads from
the north band through the vertical arm, with 3,954 buffers on these nets
(the ones removed). The new hops need about as many, and the hold delay of
the input pins comes on top, since the east leaves clock the port registers
late. The 8% bound therefore cannot be met by moving cells alone, and the
arm's east half has no room for the new buffers.

What would change it is a floorplan that plans for revision B, for example
room in the east half of the arm or the east band for the link's repeaters
in revision A, or spare buffers placed there, which revision B would
connect without moving or adding cells.

Not run
=======

Detailed routing did not finish, so no final database, GDS or sign-off run
of revision B exists. The frozen and goals checks of
``signoff/lfc_cluster_revb.toml`` have not been run.
