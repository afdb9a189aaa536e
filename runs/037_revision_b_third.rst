====================================================================
Run 037: revision B by ECO, trunks to revision A's arm trees
====================================================================

Revision B's ECO (``eco/revb.tcl``) was run a third time, on a rebuild of
revision A's final top whose figures equal run 021's (setup +11.3 ps, hold
+10.4 ps). Run 029 left every link net's buffers to
repair, which rebuilt the trees along the whole horizontal arm (4.7 buffers
a net) and padded hold on the input pins. This run keeps revision A's trees
inside the arm, reaches them by trunks that the script builds itself, and
finds the hold delay in cells that move anyway.

Cause and fix
=============

Revision A's tree of each input register already spreads along the arm
from where its wire came down the vertical arm. Only the repeaters north of
the arm come out (660 on the input registers' trees), and each tree's roots
in the arm (1.5 a net) are fed from the register through one BUFx12f beside
it and, where the roots lie out of reach (300 um of bounding box), one or
two more. The script places those at sites off the arm where it can: the
east band and the vertical arm south of the crossing, which revision A left
nearly empty, so that the long stage crosses the SE quadrant on M6 and M7.
The output side is built the same way from each switch register to its
output register's reset gate, which moves with the register into the band.
Repair keeps off the trunks' nets.

Three more causes of added cells were found in the global-route estimates.

* Input hold. A link input's hold runs from the early clock at the
  reference register to the late clock at its own register, with the 5%
  derates on both (about 58 ps at SS); a flop's hold time and the margin
  come on top. Revision A's pins took five or six hold buffers each for
  it. Each input's pin buffer now takes the size of a delay cell (HB1xp67
  to HB4xp67) where its path misses the margin, so that a cell is added
  only where HB4xp67 is not enough.
* Pin buffers by their pins. At its pin, a pin buffer drove up to 95 um of
  wire to its register (the pins span 135 um, the registers 40 um), so the
  weak delay cells broke the slew limit and took 129 buffers. The pin
  buffers now stand by their registers, and the pin wire is the port's.
* Scan chains. 513 of the 520 port registers follow another port register
  in their chain. With the leaves filled in pin order, chain neighbours fell
  on different leaves and their shift paths took about 66 delay cells; the
  leaves are now filled in chain order.

The inverter behind each output register's QN (256 cells that run 029
moved) is merged into the pin buffer, which becomes an INVx8. Sign-off's
port check takes an inverter as a port's buffer.

Tries that failed: trunks at 350 um with a second repeater in the arm's
emptiest bins detoured on M6 and M7 through the crowded arm (a stage of
280 um at placement was routed as 570 um) and took 1,973 buffers from
repair; setup repair with buffers took 300 to 400 cells for a few ps;
clocking the output registers
from the later leaves at the arm's east end put them up to 65 ps after the
mean and cost more hold cells than it saved.

Clock leaves
============

The port registers joined revision A's eleven east band leaves
(``clknet_leaf_194`` to ``_202``, ``_229`` and ``_230``), 43 to 74 sinks
each. Their clock latency, midway between early and late as the
constraints count the budgets, was measured in the ECO session on
global-route estimates:

========  ==============  =========================  ====================
Corner    Mean of every   Port registers             Their mean from it
          register
========  ==============  =========================  ====================
SS        581.1 ps        577.0 to 598.0 ps          +6.9 ps
FF        364.5 ps        361.2 to 384.8 ps          +9.5 ps
========  ==============  =========================  ====================

Run 029's 46 ps set the port registers' late arrival, which the link check
reads (``arrival_max_rise``), against the mean midway between early and
late. Both figures above are midway.

Result
======

The script was run eight times up to its global route with
``REVB_STOP=groute``, the command that ``make groute-revb`` now holds; the
tries above are those runs. ``make eco-revb`` then ran the last through
detailed routing, and ``make finish-revb`` finished it. The figures are the script's and the stage reports', and the
count at the end compares ``final.def`` cell by cell with revision A's.

================================  ===============  ===============  ===============
Figure                            Run 029,         This run, at     This run, final
                                  attempt 1        global route     database
================================  ===============  ===============  ===============
Cells moved                       1,560            1,296            1,296
Cells removed                     3,954            4,218            4,218
Cells added                       3,219            1,400            1,853
Added and moved (bound 2,892)     4,779            2,696            3,149
Setup, SS                         -54.4 ps         -64.9 ps         -116.7 ps
Hold                              +9.8 ps          +9.4 ps          +5.7 ps
Router violations                 25,910           not routed       0
================================  ===============  ===============  ===============

Setup and hold at global route are estimates; the final figures come from
the flow's extraction of the routed database (``7_finish func``). The
moved cells are the 520 registers, 512 pin buffers, 256 reset gates and 8
inverters of the reset copies. The removed ones are 3,962 buffers and
inverters and the 256 merged inverters. The added cells are these:

=============================================  =======
Added cells                                    Count
=============================================  =======
Trunk repeaters, input registers' nets         487
Trunk repeaters, output registers' nets        457
Repair for slew (scan, scan enable and reset   105
nets of the moved registers)
Hold cells in the ECO stage                    351
Hold buffers of the finish stage (BUFx8)       453
=============================================  =======

The stage reached global route within the bound (2,696) and detailed
routing ended with no violation after 8 rounds of its first call and a
second call (78,063 violations after the first pass). The finish stage's
hold repair then found 56 endpoints short of its 10 ps margin on the full
extraction and put in 453 buffers (BUFx8, the only sizes that the finish
stage pads with), about four to an endpoint, on the input pins' paths. The
77 endpoints that a trace of the new cells reaches are the registers of
``link_in[100]`` to ``link_in[255]``, most of them above ``link_in[144]``,
which stand in the stretch's south half, furthest from the leaves. That
took the count 257 over the bound.

The global route of the ECO's nets, run on its own from the database
(207 tracks over on 207 gcell edges), puts the congestion at the arm's
edges rather than in it: 188 of the 204 overfull gcells lie over the
quadrants, 173 of them within 6 um south of the arm (x 150 to 250 and 350
to 500 um) and 15 north of it, mostly vertical (M7), and each has trunk
nets among its nets. 7 lie in the arm's east half and 5 in the east band.
The tightest spot is at (567, 199) um, over the SE quadrant's east edge
beside the register stretch (116% of what detailed routing can fill). The stage's own
incremental route left 1,056 tracks over the adjusted capacity on 969
edges (revision A's global route: 78), all with free tracks. Detailed
routing was started with that overflow for this reason, and the router
cleared it.

Setup at the final database misses by 116.7 ps (TNS -1,571.5 ps). The worst
paths run from the input registers over their trunks into revision A's
arm trees (``to_switch[123]`` to ``gs_in[379]``; ``to_switch[81]`` to
``nbw_out[81]``, whose last trunk stage took 497 ps to one load at the ECO
stage), and from the SE quadrant into the arm (-74.5 ps at the ECO stage),
on revision A's nets, which were not traced further.

Checks
======

``make check-revb`` on the final database passes its four items: pin sides,
pin order, the 417 ps budgets of all 512 link ports, and the port
registers' late arrivals (613.9 to 647.5 ps, at most 18.6 ps from their
mean). ``make eq-cluster EQ_NETLIST=build/lfc_cluster_revb/final.v`` gives
EQUIVALENT with scan_en held 0 (6 s), as it did on the global-route
netlist. On the flow's extraction of the final database the port
registers' latency, midway between early and late, is below.

========  ==============  =========================  ==========  ===========
Corner    Mean of every   Port registers             Their mean  Furthest
          register                                   from it     from it
========  ==============  =========================  ==========  ===========
SS        580.6 ps        575.1 to 604.6 ps          +10.8 ps    +24.0 ps
FF        364.5 ps        361.0 to 393.4 ps          +13.7 ps    +28.8 ps
========  ==============  =========================  ==========  ===========

Sign-off
========

``signoff run signoff/lfc_cluster_revb.toml --only frozen,goals,slack,clocks``
ran on the final DEF (folder ``/var/cache/revb-signoff/1``). Its frozen
check could not run: its netlist reader stopped on ``final.v``, where each
trunk repeater and the net it drives were both named ``revb_trunk_N``::

  ERROR frozen       0 of 1 items passed, 223 s
          error run: yosys exited with 1: .../layout/final.v:109949: ERROR: Cannot add cell `\revb_trunk_0' because a signal with the same name was already created at .../layout/final.v:34833.7-34833.19!

The same names cost the timing checks the trunks' parasitics: the reader of
sign-off's SPEF took each trunk net's inner nodes for pins of the cell of
that name (``STA-1652 ... pin revb_trunk_848:190 not found``, up to the
message limit of 1,000), so the trunk nets were timed with their pin loads
alone. Its slack figures therefore leave the trunk paths unjudged. The
slack check passed 34 of its 42 items, and the failed ones are these.

===================  ==========  =========  =====================================
Item                 Slack       Endpoints  Worst path
                                 missing
===================  ==========  =========  =====================================
setup/func/SS        -73.9 ps    74         ``u_quad_se/gs_out[66]`` to
                                            ``gs_in[290]``
min_period/func/SS   -38.3 ps    4          the quadrants' ``fclk`` pins
hold/func/SS         -25.2 ps    101        ``link_out[174]`` switch register
                                            over its trunk to ``pin_out[174]``
hold/func/TT         -35.5 ps    131        as at SS, ``pin_out[179]``
hold/func/FF         -43.1 ps    158        as at TT
hold/shift/SS        -25.2 ps    101        as in func
hold/shift/TT        -35.5 ps    131        as in func
hold/shift/FF        -43.1 ps    158        as in func
===================  ==========  =========  =====================================

The minimum period is revision A's (the quadrant view, runs 021 and 023).
The hold misses lie on the output trunks, whose nets sign-off timed without
their wires; the flow's extraction reads them met (+5.7 ps worst hold).

The clocks check passed 14 of its 16 items and failed the clock pin slew at TT in both modes: 143.2 ps against 60 ps at
``u_link_port.to_switch[249]``, 474 of 4,911 pins over. Filled in chain
order, each east band leaf clocks up to 74 registers spread over the whole
40 um stretch, and the register at the stretch's far end takes the longest
wire. The goals check could not judge its three goals: ``eco_cells_added_moved`` takes
``cells_added`` from frozen, which did not run, and the bench's and die's
figures come from checks outside this run (``this run measured no
figure``). The run ended ``SIGNOFF FAIL`` with frozen, slack, clocks and
goals failed.

The script now names each trunk net ``revb_trunk_N_net``. The nets of this
run's database renamed so, the written netlist reads with Yosys, where the
original stops with the error above; the ECO itself was not run again with
the new names.

Not run
=======

A whole sign-off of revision B, and with it drc, LVS, electrical and the
other checks outside the four above, was not run. The bench, the gate-level
simulation of the revision B netlist and the link check's bad cases
(``make check-revb-cases``) were not run. The ECO was not run again with
the renamed trunk nets.

What would close it
===================

The netlist names come first: with the trunk nets renamed, frozen and
goals can run and the trunks get their wires at sign-off. The count misses
by the finish stage's hold buffers. Padding the input
pins' hold in the ECO stage itself on the extracted routed database, with
the HB cells and a margin that the finish stage's extraction keeps, would
take about one cell an endpoint where BUFx8 took four. The input hold
itself comes from the derates between the reference register and each
input register; a minimum input delay above 0 ps, if the link's partner
allows one, would take it away. Setup needs the trunks sized and their
last stage shortened on the extracted wires (BUFx16f or larger), and the
SE quadrant's paths into the arm, which lost slack, traced. The leaves must
be filled so that each clocks a short run of the stretch (the nearest leaf
in pin order, as run 029 filled them; the slew of that fill was not
measured), with the shift hold between chain neighbours on different
leaves paid for in delay cells.
