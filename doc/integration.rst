=================================
TARBES-LFC chip integration notes
=================================

The cluster ``lfc_cluster`` is delivered as a hard block of 584.01 x 542.16 um with its four quadrants
(``lfc_quadrant``) merged into its layout.
It is delivered in two revisions, which differ at the boundary only in where the chip link leaves the
block and in its budgets: revision A has it on the north edge, and revision B, made for the chip's second
stepping, on the east edge.
These notes give what the chip needs to place, connect, clock, power, start and test the block.
Port functions, the register map and the access outcomes are given in the interface description, and R
is ``lfc_pkg::ROWS``, which is 7.
Each figure names the run that made it, whose record is kept under ``runs/``.


1 Pins
======

1.1 Revision A
--------------

The signal pins of revision A are listed below by edge and layer, as the abstract of run 044 places them.
Every signal pin is a shape of 0.024 x 0.084 um at the die edge, and spans are the range of pin centres
along the edge, in um from the die's lower left corner.

=====  =====  ========================  =====  ==================
Edge   Layer  Pins                      Count  Span (um)
=====  =====  ========================  =====  ==================
North  M5     ``link_in``               256    x 155.53 to 415.02
North  M5     ``link_out``              256    x 245.39 to 351.85
West   M4     ``nbw_in``                128    y 218.99 to 233.77
West   M4     ``nbw_out``               128    y 229.55 to 243.47
East   M4     ``nbe_in``                128    y 218.99 to 231.18
East   M4     ``nbe_out``               128    y 231.28 to 243.47
South  M5     ``scan_in``               21     x 14.12 to 120.20
South  M5     ``scan_en``               1      x 98.32
South  M5     ``scan_out``              21     x 106.28 to 119.44
South  M5     register port             83     x 107.92 to 118.76
South  M5     ``cclk``                  1      x 107.72
South  M5     ``frst_n``, ``crst_n``    2      x 120.30, 110.32
South  M5     ``fsync_in``              1      x 112.43
South  M5     ``fclk``                  1      x 292.00
South  M5     ``fuse_repair``           84     x 463.69 to 510.25
=====  =====  ========================  =====  ==================

The link pins lie within 160 um of the vertical arm's north end, which is at x = 292.0, and the neighbour
pins within 80 um of the horizontal arm's ends.
``fclk`` enters below the vertical arm, ``fuse_repair`` lies between the top SRAMs and the keep-out, and
the other south pins lie west of the top SRAMs.
No pin is placed under the top SRAMs or along the keep-out.
Every functional pin has its own register beside it.

1.2 Revision B
--------------

Revision B moves ``link_in`` and ``link_out`` to the east edge, north of the keep-out and below the ``nbe_``
pins (the specification, section 15, and the interface description, section 1).
Its east edge is listed below, the north edge carries no pin, and every other pin stays as in revision A.

=====  =====  ==========================  =====  ==================
Edge   Layer  Pins                        Count  Span (um)
=====  =====  ==========================  =====  ==================
East   M4     ``nbe_in``, ``nbe_out``     256    as in revision A
East   M4     ``link_in``, ``link_out``   512    y 81.8 to 216.9
=====  =====  ==========================  =====  ==================

The link pins run from the north, ``link_in[0]``, ``link_out[0]``, ``link_in[1]`` and so on to
``link_out[255]``, so each input and output pair stands together.
Their span runs from 2 um below the lowest ``nbe_`` pin down to 14 um above the keep-out, and the span's
free M4 tracks are shared evenly, about one pin to 5.5 tracks (0.26 um).
The 512 port registers of the link stand in the east band, in pin order, in the 40 um below the ``nbe_``
window, and the port reset copies stay with the reset gates that they drive.
The outline, the clocks, the scan chain order, the supply pins and the keep-out stay as in revision A, and
the link budgets become 417 ps each way (section 2.2).

Revision A's tree has 24 leaves in the east band, each a BUFx12f clocking 3 to 15 of the band's pin
registers, and revision B joins the link registers to 23 of them (those with at least six band registers).
On the final database of run 044's ECO (on run 044's revision A) the port registers' clock arrivals at SS
are 574.5 to 591.9 ps, within 8.9 ps of their mean of 583.4 ps, which is 52.7 ps after the mean over every
fold-clock register (own link check).
That ECO adds and moves 2,640 cells by the sign-off count, against the 8% bound of 2,892, and its final
database routes clean and is equivalent to the RTL.
At sign-off its port skew is within 41.65 ps at every corner, and it misses setup by 102.4 ps on 65
endpoints, the clock-pin slew limit (85.1 ps at TT against 60 ps, at 237 pins) and the data slew limit at 416
pins (worst 715.7 ps), on the link nets from the east edge to the switch at the centre.
So revision B has no views and has not passed sign-off; its whole sign-off run was not made.


2 Clocks and port budgets
=========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other and must both run in every mode.
They are listed below.

=========  ========================  ============  ===========  ===========================
Clock      Domain                    Functional    Scan shift   Uncertainty (setup, hold)
=========  ========================  ============  ===========  ===========================
``fclk``   fabric, ports, sequencer  833 ps        10 ns        25 ps, 8 ps
``cclk``   register port, loader     5.0 ns        10 ns        25 ps, 8 ps
=========  ========================  ============  ===========  ===========================

The constraints derate cells and wires by 5% early and late, and the SRAMs by 10% (section 7).

2.2 Port budgets
----------------

The budgets are the external input or output delays that the chip may use.
They count from the mean clock arrival at the port registers, so the block's clock insertion delay
cancels, and the chip balances its clock at the far end of each port path to that arrival.
The budgets are listed below.

===============================  ====================  ==================
Ports                            Revision A            Revision B
===============================  ====================  ==================
``link_in``, ``link_out``        333 ps (40%)          417 ps (50%)
``nbw_``, ``nbe_``               290 ps (35%)          290 ps
``fsync_in``                     375 ps                375 ps
register port                    2.5 ns                2.5 ns
``scan_in``, ``scan_out``        40% of the period     40% of the period
===============================  ====================  ==================

In scan shift every data port has 4.0 ns against the 10 ns clocks.

The sign-off rule holds the spread of the port registers' clock arrivals within 30 ps of their mean (the
specification, section 8).
The means and spreads below are those that sign-off measured on revision A in run 044.
Both clocks are within those 30 ps at every corner.

=========  ================  ==========  ==========  ==========  =========================
Clock      Port registers    SS          TT          FF          Spread (SS, TT, FF)
=========  ================  ==========  ==========  ==========  =========================
``fclk``   1,025             537.5 ps    410.2 ps    338.1 ps    18.1, 12.4, 9.3 ps
``cclk``   81                143.8 ps    111.1 ps    92.9 ps     1.3, 1.3, 1.4 ps
=========  ================  ==========  ==========  ==========  =========================

The stand-alone constraints of section 8 give each budget against a reference pin, the register clock
pin nearest the mean arrival of its clock.
On the flow's extraction at SS these are ``g_feed[4].u_feed.ld_data[12]$_DFF_P_/CLK`` at 523.0 ps for
``fclk`` and ``u_loader.hold_data[20]$_DFFE_PP_/CLK`` at 143.6 ps for ``cclk`` (run 044).
The ``fclk`` reference need not match the sign-off mean, because it is taken from the mean over all the
top's rising-edge ``fclk`` registers on the flow's extraction, and the sign-off mean is over the port
registers on the sign-off extraction.

The timing views give the block's ports from its clock pins, with the clock insertion delay inside the
arcs and declared at each clock pin as its clock tree path.
OpenSTA takes that insertion out again where the clock at the pin is ideal, as in the read-back, so the
figures below count from the port registers' own clock.
With a propagated clock the insertion stays in; the latest clock to output at SS was then 725.5 ps in run
039, and this was not measured on run 044.
Over every timed port of revision A, the read-back of ``make handoff-check`` gives them as follows (run
044).

======  =====================  =====================  ======================
Corner  Worst input setup      Worst input hold       Latest clock to output
======  =====================  =====================  ======================
SS      219.5 ps               -158.4 ps              207.1 ps
TT      140.9 ps               -126.2 ps              127.1 ps
FF      102.7 ps               -103.3 ps              82.0 ps
======  =====================  =====================  ======================

2.3 Resets
----------

``frst_n`` and ``crst_n`` are active low and may be asserted asynchronously.
Each is released synchronously inside the block by its domain's reset synchronizer.
The constraints bound each raw reset, and each ``fuse_repair`` pin, to 800 ps from the pin without a
clock, and time no hold on them.


3 Power
=======

3.1 Supply pins and grid
------------------------

``VDD`` and ``VSS`` enter on M7 stripes 0.544 um wide that run north to south over the whole die.
``VDD`` stripes stand at x = 6.128 + 10.8k um and ``VSS`` stripes at x = 0.728 + 10.8k um, for k = 0 to
53, so 54 of each (run 044).
The stripes above the keep-out (seven of ``VDD`` and six of ``VSS``) start at y = 67.842 um, and all others
span the die.
The chip mesh is assumed to feed every M7 stripe.
Inside the block the top adds M6 and M7 straps over the whole die and joins the quadrants from M6, and each
quadrant has M1 and M2 rails with straps up to its M5 supply pins (the specification, section 14.3).
The chip connects to the M7 stripes only.

3.2 IR drop
-----------

The static IR-drop limit of 3% of the supply per rail is shared between the levels, 1.8% in a quadrant
and 1.2% in the top, because their drops add.
Each SRAM counts 5 mW, which gives 460 mW of SRAM at R = 7.
The quadrant's drops below were computed by the sign-off command with an ideal supply at every M5 pin
shape and its own 185.1 mW (run 040, signed off again in run 044).
For the top, the sign-off check of run 044 counts each quadrant copy's recorded 185.07 mW but takes it in
near the copy's centre line, and reads 4.843% for VDD and 5.010% for VSS there (an open item with a
'tool:' reason, section 9).
The project's own check (``make ir-joins``) feeds the grid over M7 as that check does, spreads each copy's
power over all 2,091 joins between its straps and the top's M6 straps, and loads the top's own cells and
SRAMs; its figures stand for the top below.

=================  =======  ============================  ============================
Level              Share    VDD                           VSS
=================  =======  ============================  ============================
Quadrant           1.8%     0.485%, 3.40 mV               1.056%, 7.39 mV
Top (own check)    1.2%     0.794%, 5.56 mV               1.049%, 7.34 mV
Block, summed      3.0%     1.279%                        2.105%
=================  =======  ============================  ============================

The top's worst nodes in the own check lie at SRAM clock buffers in the south band (``sram_clkbuf_6`` for
VDD, ``sram_clkbuf_4`` for VSS).

The drop in the chip's own grid and bumps, down to the M7 stripes, is the chip's and adds to these
figures.


4 Keep-out and layers
=====================

The southeast corner of the block, one eighth of the die width by one eighth of its height, is kept for
the chip's fuse bank.
It spans (511.002, 0) to (584.010, 67.770) um and holds no cell, no signal wire and no supply stripe of
the block.
The abstract of run 044 obstructs no layer inside it.

The block routes on M1 to M7: the quadrants on M1 to M5, and the top's nets on M6 and M7 where they cross
the quadrants.
The abstract closes M1 to M7 and the implant layers over the whole die outside the keep-out, and leaves
M8, M9 and Pad free over the whole block, so the chip's mesh and its own wires may cross the block there.

The abstract is a rectangle of the whole outline.
A placer that keeps cells out of a block's outline will not place the fuse bank in the keep-out without a
region or an outline that leaves the corner out, which the views do not give (section 9).


5 Start-up, fuses and the register port
=======================================

5.1 Sequence
------------

The block starts as listed below.
Both clocks must run from the first step.

====  ==============================================================================================
Step  Action
====  ==============================================================================================
1     Hold ``frst_n`` and ``crst_n`` low for at least 8 cycles of each one's own clock.
2     Drive ``fuse_repair`` from the fuse bank before ``frst_n`` is released, and keep it unchanged
      while the fabric runs. A change reaches the rows within 8 ``fclk`` cycles.
3     Release both resets, in either order. Each domain runs from the fifth rising edge of its clock
      after the release, or the sixth when the first edge comes too close to it.
4     Read STATUS (0xFE02). ``fold_reset_seen`` reads 1 after power-up, and writing 1 clears it.
5     Load the configuration through the register port while the fabric is halted: eight lanes of
      each SRAM word in order (section 5.3), or a broadcast to all four quadrants, after an optional
      clear (CTRL.clear).
6     Write FOLDS (0xFE01) with the fold count minus one, then CTRL (0xFE00) with ``run`` set, and
      with ``sync_enable`` set where ``fsync_in`` starts each user cycle.
7     To stop, write CTRL with ``run`` clear. The write is acknowledged once the fold pipeline has
      drained, and the output pins then hold 0.
====  ==============================================================================================

A fold reset alone halts the fabric and zeroes its outputs from the fifth ``fclk`` edge after ``frst_n``
falls.
Software then reads STATUS, writes CTRL with ``run`` clear, rewrites FOLDS and the words that were in
flight, and then writes CTRL.
A configuration reset alone leaves the fabric running.

5.2 Fuse settings
-----------------

Row r of quadrant q takes ``fuse_repair[3Rq + 3r +: 3]``, with q = 0 (NW), 1 (NE), 2 (SW) and 3 (SE).
A value from 0 to 3 names the row's bad site, which is bypassed while the later columns move one site on
to the spare, and 4 to 7 means no repair.
Repair is invisible at the ports.
The settings are registered on ``fclk`` beside the pins, so they must be static.

5.3 Register port
-----------------

The register port runs on ``cclk`` and carries one request at a time: the requester holds ``rp_req``,
``rp_we``, ``rp_addr`` and ``rp_wdata`` until ``rp_ack`` is high for one cycle, with ``rp_rdata`` valid in
that cycle.
Every request is acknowledged within 32 ``cclk`` cycles while no reset is active.
The address space is listed below.

==================  ===============================================================================
``rp_addr[15:9]``   Target
==================  ===============================================================================
0 to 83             SRAM s of quadrant q, index 21q + s
84 to 104           SRAM index - 84 of all four quadrants (broadcast)
105 to 112          top SRAM index - 105, the global switch's select word
113 to 126          reserved, reads 0 and ignores writes
127                 control and status registers CTRL, FOLDS, STATUS and INFO (0xFE00 to 0xFE03)
==================  ===============================================================================

``rp_addr[8:3]`` selects the word (the fold) and ``rp_addr[2:0]`` the lane, and lane 7 completes a word.
Writes to SRAMs, CTRL and FOLDS while the fabric runs are acknowledged and discarded, and set STATUS
``write_while_running``.
Configuration is not read back, so SRAM reads return 0.
INFO reads 0x4C46_1507 at R = 7.
The protocol, the lane rule and every access outcome are given in the interface description, sections 2
and 3.


6 Scan and test
===============

The block has 21 scan chains, each on one clock, shifted at 10 ns on both clocks with ``scan_en`` high.
They are listed below with their flip-flops on the layouts of run 040 (quadrant) and run 044 (top).
In a chain the falling-edge flops come first.

=========  =========  ================================  ==========  ==============
Index      Clock      Chain                             Flip-flops  Falling edge
=========  =========  ================================  ==========  ==============
4q         ``fclk``   chain 0 of quadrant q             1,483       200
4q + 1     ``fclk``   chain 1 of quadrant q             1,483       702
4q + 2     ``fclk``   chain 2 of quadrant q             1,483       314
4q + 3     ``fclk``   chain 3 of quadrant q             1,484       448
16 to 18   ``fclk``   top fold-domain chains            1,205 each  0
19         ``fclk``   top fold-domain chain             1,206       0
20         ``cclk``   top configuration-domain chain    93          0
=========  =========  ================================  ==========  ==============

``scan_en`` forces the clock gates on, holds both synchronous resets inactive and blocks SRAM writes.
The registers that start an SRAM write hold pattern bits after a shift, so a write lock in each of the five
lane assemblies keeps SRAM writes blocked after ``scan_en`` falls, until a fold reset.
To leave scan, lower ``scan_en`` with both clocks running, then reset both domains together as at power-up,
with both pins low together for at least 8 cycles of their own clocks, before any register access.
The configuration then survives the shift.
The fold latches (9,328 in the cluster), the four reset-synchronizer flops and the 20 write-lock flops are
not in the chains.
The stuck-at coverage of the scan logic, with those cells and their cones excluded, is listed below.

=========  ==============  =============  =====
Level      Fault coverage  Test coverage  Run
=========  ==============  =============  =====
Quadrant   99.32%          100.00%        040
Top        99.52%          100.00%        044
=========  ==============  =============  =====

The fabric itself (latches, LUTs, selects and switch boxes) is tested by configuration patterns loaded
through the register port and run from the chip link or the neighbour inputs (the specification, section
12.3).
A row that fails is repaired by its fuse setting.


7 Estimates
===========

The SRAM ``fakeram7_64x256`` has a typical timing view only, which every corner uses with 10% of derate,
so every figure on a path into or out of an SRAM is an estimate at SS and FF.
These are the SRAM read paths into the quadrants' banks and the top's select pipeline, the lane and clear
paths into the SRAMs, and the hold of the SRAM inputs.
Every port is registered beside its pin, so no port budget or timing-view arc passes through an SRAM.
The IR drops of section 3.2 rest on the assumed 5 mW a SRAM.
The SRAM has no layout in the kit, so its cells (92 in the block) stay empty in the GDS, and drc and LVS
judge the block around them only.


8 Views
=======

``make handoff`` writes the views below for each revision under ``build/handoff/a`` and
``build/handoff/b``, and ``make handoff-check`` reads each back as an integrator would.
A revision whose database is missing fails with its name and path.
Revision A's views and their read-back are those of run 044.

================  ==========================  ====================================================
View              File                        Read back in run 044 (revision A)
================  ==========================  ====================================================
GDS               ``lfc_cluster.gds``         one top cell, the four quadrants merged, SRAMs empty
LEF abstract      ``lfc_cluster.lef``         outline, 1,550 pin shapes and 1,241 labels equal to
                                              the GDS; keep-out open, M8 and up free
Timing views      ``lfc_cluster_ss.lib``,     every port a pin, 1,221 of 1,239 timed; the others
                  ``_tt.lib``, ``_ff.lib``    by intent
Netlist           ``lfc_cluster.v``           equal to the netlist written from the database
SPEF              ``lfc_cluster_ss.spef``,    no driver with a load unannotated (134 without a
                  ``_tt.spef``, ``_ff.spef``  load, none of them partly annotated)
Constraints       ``lfc_cluster_func.sdc``,   read with no warning, every port constrained; in
                  ``lfc_cluster_shift.sdc``   func mode setup +9.9 ps at SS and hold +11.1 ps at
                                              FF
================  ==========================  ====================================================

The timing views are written in functional mode, one corner a session and without driving cells.
In that mode ``scan_en`` is held low, so it carries no arc, and neither do the 17 ``rp_rdata`` bits that
no register uses and that are tied to 0.
The scan output paths stay in the views although the functional constraints do not time their setup, so
the views are pessimistic there.

The SPEF files come from the flow's extraction with the kit's rules, which hold one model for every
corner, so the three files carry the same parasitics.
The sign-off extraction reads the top's long straight M7 wires slower (123 ps against 74 ps on a 226 um
wire in run 023, not measured since), so these files are optimistic on the long nets over the
quadrants, and the sign-off figures of section 9 are the ones that bind.

The constraints stand alone: the budgets are numbers, each referred to its reference pin (section 2.2),
and no other file is sourced.
They are written for the block's netlist with its SPEF.
With the timing views the chip's own constraints apply, and the views carry the block's clock insertion.


9 Open items
============

The block is not signed off.
The open items of revision A are listed below with their figures, as the list of open items holds them.

================================  ===================================================  ==========
Item                              Figure                                               Run
================================  ===================================================  ==========
Quadrant skew                     60.7 ps rising and 63.9 ps falling against 60 ps     040
                                  (59.5 and 63.3 ps in flat timing)
Quadrant neighbour skew           52.2 ps against 25 ps, 513 of 8,528 latch pairs      040
                                  (52.8 ps and 210 pairs in flat timing)
Top slew                          5 pins over 320 ps at SS, worst 353.5 ps (3 at TT    044
                                  and 2 at FF)
Top flat timing in scan shift     setup -95.2 ps at SS on one path, from               044
                                  ``scan_in[7]`` to a falling-edge scan flop in
                                  ``u_quad_ne``
Top IR at sign-off                4.843% VDD and 5.010% VSS by the sign-off check,     044
                                  which loads each quadrant near its centre line; the
                                  own check with every join loaded reads 0.794% and
                                  1.049% ('tool:' item)
Die area goal                     316,627 um2 against 305,000 um2                      044
Utilization at placement          54.8% against 57%                                    044
Bench run time                    the top's sign-off bench check ended 363 s into its  044
                                  run, its runs 391 s in all, against 40 s, on a
                                  machine running nothing else
================================  ===================================================  ==========

The views have open items of their own.

* Revision B's views are not written, because its ECO has not closed (section 1.2). Once its run
  closes, ``make handoff REVISION=b`` writes and ``make handoff-check REVISION=b`` reads them.
* The abstract gives no outline that leaves the keep-out to the chip's placer (section 4).
* The SPEF files are the flow's extraction, optimistic on the long nets (section 8).
* The timing views are functional only. Scan shift is timed with the netlist, its SPEF and the shift
  constraints.
