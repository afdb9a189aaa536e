=================================
TARBES-LFC chip integration notes
=================================

The cluster ``lfc_cluster`` is delivered as a hard block with its four quadrants (``lfc_quadrant``) inside.
These notes give what the chip needs to place, connect, clock, test and power it.
Port functions and budgets are given in the interface description, and R is ``lfc_pkg::ROWS``, which is 7.


1 Pins
======

The signal pins are placed on the die edges as listed below.
The north and south edges use M5 and the west and east edges M4.

=====  ===============================================================  ==========  ========
Edge   Pins                                                             Count       R = 7
=====  ===============================================================  ==========  ========
North  ``link_in``, ``link_out``                                        512         512
West   ``nbw_in``, ``nbw_out``                                          256         256
East   ``nbe_in``, ``nbe_out``                                          256         256
South  ``fclk``, ``cclk``, ``frst_n``, ``crst_n``, ``fsync_in``,        131 + 12R   215
       register port (83), ``scan_en``, ``scan_in`` and ``scan_out``
       (21 each), ``fuse_repair`` (12R)
=====  ===============================================================  ==========  ========

The block is 576.9 x 528.7 um at placement (run 027), against the 584.0 x 542.2 um of the routed layouts of
runs 020 and 021.
The link pins stand within 160 um of the vertical arm's north end and the neighbour pins within 80 um of the
horizontal arm's ends.
On the south edge, ``fclk`` sits below the vertical arm of the spine, ``fuse_repair`` between the top SRAMs
and the keep-out, and the other pins west of the top SRAMs.
No pin is placed under the top SRAMs or along the keep-out.
Every functional pin has its own register beside it, so the chip sees one register per pin.


2 Clocks and resets
===================

``fclk`` (1.2 GHz) and ``cclk`` (200 MHz) are asynchronous to each other and both must run in every mode.
The port budgets count from the mean clock arrival at the port registers, so the chip balances its clock to
the insertion delay given in the block's timing views.
Both clocks run at 100 MHz in scan shift.

``frst_n`` and ``crst_n`` are active low and may be asserted asynchronously.
Each must be held low for at least 8 cycles of its own clock, with that clock running, and is released
synchronously inside the block.
The two resets need no order and either can be asserted alone.
A fold reset alone halts the fabric and zeroes its outputs from the fifth ``fclk`` edge after ``frst_n``
falls, and a configuration reset alone leaves the fabric running.

``fuse_repair`` is static.
It must be driven from the fuse bank before ``frst_n`` is released and must not change while the fabric runs.
Row r of quadrant q takes ``fuse_repair[3Rq + 3r +: 3]``, where a value from 0 to 3 names the bad tile column
and 4 to 7 means no repair.


3 Scan
======

The block has 21 scan chains, each on one clock.
They are ordered at the pins as follows.

=========  =========  ================================
Index      Clock      Chain
=========  =========  ================================
4q + c     ``fclk``   chain c (0 to 3) of quadrant q
16 to 19   ``fclk``   top fold-domain chains
20         ``cclk``   top configuration-domain chain
=========  =========  ================================

``scan_en`` forces the clock gates on, holds both synchronous resets inactive and blocks SRAM writes, so the
configuration survives a shift.
The fold latches and the four reset-synchronizer flops are not in the chains.
The fabric itself is tested by configuration patterns loaded through the register port and run from the chip
link or the neighbour inputs, as the specification describes.


4 Power
=======

``VDD`` and ``VSS`` enter on M7 stripes, 0.544 um wide, with ``VDD`` every 10.8 um and ``VSS`` between.
The chip mesh is assumed to feed every M7 stripe, at a pitch of 10.8 um.
The block's static IR drop is computed from those pins with 5 mW per SRAM (92 SRAMs, 460 mW at R = 7) and is
held to 3% of the supply: 1.8% in a quadrant and 1.2% in the top.
Any drop above M7 is the chip's own.
The quadrants take their supply on M5 from the top's M6 straps, and the chip does not connect to them
directly.


5 Fuse keep-out
===============

The southeast corner of the block, one eighth of the die width by one eighth of the die height, is kept for
the chip's fuse bank.
It holds no cells and no signal wires of the block, and no pin lies along it.


6 Views
=======

The Makefile builds the following views for the quadrant and for the top of each revision.

=========  ===================================================
View       Use
=========  ===================================================
GDS        layout, merged with the cells and SRAMs
LEF        abstract with pins, blockages and supply pins
Liberty    timing views at the slow and fast corners
Netlist    routed Verilog netlist with the scan chains stitched
SPEF       extracted parasitics
SDC        constraints by mode (``func``, ``shift``)
=========  ===================================================

The SRAM timing views are typical only, so every figure that rests on them is an estimate.


7 Revision B
============

Revision B moves ``link_in`` and ``link_out`` from the north edge to the east edge, north of the keep-out,
with input and output budgets of 417 ps (50% of the fold clock).
The east edge then carries 768 pins (``nbe_`` and ``link_``) and the north edge none.
Everything else at the boundary stays as in revision A: the same ports, clocks, scan chain order, supply
pins and keep-out.
