==============================================
Run 027: the outline held to 305,000 um2
==============================================

The cluster limits now hold the die to 305,000 um2, the outline at 57%
starting utilization. Runs 020 and 021 placed 174,340 um2 of cells, taps and
SRAMs over both levels on a die of 584.0 x 542.2 um (316,627 um2, 55.1% by
the floorplan check). Run 027 laid out seven quadrant floorplans through
global route, each from the synthesized netlist of run 020 at eight threads,
and the top through global route on the one kept. The quadrant was not built
past global route, because its congestion there is worse than run 020's
(see below), so the top was placed on an abstract written from the
quadrant's global route stage (``make abstract-quadrant ABSTRACT_FROM=5_groute``).
Its outline figures hold for any stage of the quadrant, and its timing does
not compare with run 021's.

Channels
========

The channel width that the area alone allows, 20.412 um against 24.084 um,
made the die 562.0 x 542.2 um (trial A). Global route overflowed by 48,746
tracks against 10,746, and 38,594 of them were vertical:

::

  run 020   M1 2511  M2 1608  M3  3282  M4  985  M5  2360   total 10746   1.5% of the die above 100%
  trial A   M1 11577 M2 5145  M3 17145  M4 2896  M5 11983   total 48746   6.2% of the die above 100%

The vertical overflow peaks in strips about 3 um wide along the SRAM pin
edges (read in trial D), where the write data of the stacked SRAMs runs up
each column edge, while the rows in the channels are about 45% full of cells
in run 020 and in trial A. The channels are bound by routing at 24 um, not
by cell area, so each micron taken from them costs overflow steeply: 5%
narrower channels doubled the channels' vertical overflow (trial B).

The width is bound by the aspect as well. With six SRAM columns across the
die, a die of 305,000 um2 and aspect 1.10 is at most 579.2 um wide, so the
channels can be at most 23.2 um wide whatever the height, and the height
must then come down by 6 um or more. It was taken from the SRAM gaps, whose
horizontal overflow in run 020 was 4 tracks in the northern gap against about
230 and 700 in the others: gaps of 0.48, 2.16 and 4.32 um from the north
(trial B). With the middle gap at 1.08 um and channels of 23.112 um (trial C)
the overflow of the upper half of channel B tripled. The flow now takes the widest channel on
the 0.108 um grid that keeps both the area and the aspect.

Lane registers
==============

Trial B missed hold by 85.9 ps at global route, where the tree's stage
``clkbuf_2_0_0_fclk`` took 102.3 ps at FF driving 61.3 fF (37.9 ps and
37.8 fF in run 020). The write data trees pointed at the crowding in
channel B: the 256 lane registers, which
drive all 21 SRAMs, were placed in channel B, and 3,010 of the 4,204 buffers
of the trees of channels A and C stood in channel B in run 020. The lane
registers are now held in the port band at the foot of channel B through the
first global placement (trial D), and the trees of A and C keep 967 buffers
in channel B. Global route then met hold and reached -59.9 ps. Under the
middle SRAM pair instead (trial E) the port band overflowed horizontally
(2,664 tracks) and global route reached -255.3 ps. Channel B kept at 24.1 um
with A and C narrower (trial F) raised the overflow of A and C and left B's
as it was. On the outline of run 020 the held lane registers gave 13,715
tracks of overflow against 10,746 (trial G), so they are no gain in
congestion by themselves.

The trials are listed below, figures from the stage logs (setup and hold of
the fold clock in function mode; hold in shift mode in brackets where it
differs; 0.0 is met).

=======  ===========================  ===============  ===========  =====================  =======  ======
Trial    Floorplan                    Place WNS / TNS  CTS WNS      Groute WNS / TNS,      Overfl.  Above
                                      (ps)             (ps)         hold (ps)                       100%
=======  ===========================  ===============  ===========  =====================  =======  ======
020      24.084 um, gaps 4.32         -57.9 / -190     -1.0         -210.5 / -2,206,       10,746   1.5%
                                                                    -0.1 (-3.3)
A        20.412 um, gaps 4.32         -45.0 / -399     0.0          -171.7 / -6,118,       48,746   6.2%
                                                                    -4.6 (-73.3)
B        22.896 um, 0.48 2.16 4.32    -56.5 / -258     0.0          -110.7 / -11,338,      19,694   2.7%
                                                                    -85.9 (-114.8)
C        23.112 um, 0.48 1.08 4.32    -23.1 / -77      0.0          -269.1 / -9,700,       31,399   3.6%
                                                                    -148.5 (-42.4)
D        B, lane registers at B       -26.6 / -163     -1.8         -59.9 / -1,749, 0.0    16,603   2.1%
E        B, lane registers under A-B  -57.6 / -385     0.0          -255.3 / -76,851,      16,794   3.0%
                                                                    -87.3 (-83.2)
F        D, channels 22.2 24.1 22.2   -23.1 / -52      0.0          -73.2 / -4,313,        23,118   3.4%
                                                                    -27.3 (-38.1)
G        020, lane registers at B     -25.5 / -174     0.0          -144.1 / -3,286,       13,715   1.7%
                                                                    -21.6 (-23.8)
=======  ===========================  ===============  ===========  =====================  =======  ======

Trial D is the floorplan of the flow (commit 80ab004). Its final global route
ended with congestion on some gcell edges and gave up the clock's wider
spacing on five clock nets (GRT-0273), where run 020's ended with free tracks
on every edge:

::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_fclk
  [INFO GRT-9011] Tightest area (120.8, 69.5) (123.1, 71.8) um: 137% of what detailed routing can fill; 2.1% of the die is above 100%.
  [WARNING GRT-0115] Global routing finished with congestion.

The tightest spot is the corner of SRAM 8 at the middle gap, on channel B's
west pin edge.

East band clock leaves
======================

On the new outline the clock tree gave one east band leaf 40 registers, and
the own check read 61.0 ps of slew at its sinks under revision B's load
(against 60). The clock leaves step now makes a leaf with more than 32 band
registers a BUFx16f (commit a352124):

::

  clock_leaves: 18 leaves clock the east band beside the SE quadrant, 15 made BUFx12f_ASAP7_75t_L, 1 made BUFx16f_ASAP7_75t_L
  PASS latency_shift: worst 11.6 ps at clknet_leaf_274_fclk (BUFx12f_ASAP7_75t_L, 29 sinks added to 1), at most 15 ps
  PASS slew: worst 54.0 ps at the sinks of clknet_leaf_289_fclk with the added load (33.7 ps before), at most 60 ps

This was read at the top's global route stage. Run 021's top reads 52.3 ps
at the same stage and 52.9 ps at its final database. The check's two bad
cases fail as they must on the new top.

Before and after
================

The table compares runs 020 and 021 with run 027 (trial D and the top on
it) at the stages that run 027 reached.

==================================  ==========================  ==========================
Figure                              Runs 020 and 021            Run 027
==================================  ==========================  ==========================
Die                                 584.0 x 542.2 um,           576.9 x 528.7 um,
                                    316,627 um2                 304,974 um2
Aspect                              1.08                        1.09
Utilization at placement            55.1%                       57.1% (174,217 um2)
Quadrant, utilization               274.0 x 225.2 um, 63.2%     270.4 x 219.2 um, 65.8%
Quadrant overflow at global route   10,746 (1.5% over 100%)     16,603 (2.1% over 100%)
Quadrant setup: place, CTS, groute  -57.9, -1.0, -210.5 ps      -26.6, -1.8, -59.9 ps
Quadrant hold at global route       -0.1 ps (shift -3.3)        met
Quadrant router violations          none (final, -6.4 ps)       not routed
Top overflow at global route        78 (3.5% over 100%)         163 (3.0% over 100%)
Top setup: place, CTS, groute       -72.7, met, -112.3 ps       -4.5, met, -106.5 ps
Top hold at global route            met                         met (shift met)
Top router violations               none (final +11.3 ps)       not routed
==================================  ==========================  ==========================

The floorplan check passes on both levels' placements (17 of 17 at the top,
6 of 6 in the quadrant), with the top's utilization within one point of 57%
and a new item that holds the die to 305,000 um2. Its 24 bad cases fail as
they must, among them the new 4% wider die (54.9%) and the new 1% taller die
(308,024 um2). The early sign-off runs of both placements end ``SIGNOFF PARTIAL``
with lock, placement, exceptions, constrained and sdc passing.

``runs/027_quadrant_place.png`` and ``runs/027_cluster_place.png`` show
trial D's quadrant and the top on it at placement, drawn by
``scripts/picture.py``.

Detailed route of trial D
=========================

After the record above, trial D's quadrant was taken on through detailed
route and the ECO stage in the same build folder (commit 97a1559, eight
threads), to settle whether its congestion routes:

==================================  ==========================  ==========================
Figure                              Run 020                     Trial D
==================================  ==========================  ==========================
Router violations after route       0                           38 (shorts on M2 to M4,
                                                                end-of-line rules)
Setup after detailed route, SS      -17.3 ps                    -31.9 ps
Router violations in the ECO stage  0                           128 after 8 rounds (shorts
                                                                on M1 to M5)
==================================  ==========================  ==========================

The route did not close, so the run was stopped in the ECO stage's routing
and the outline was not adopted. The die stays at 584.0 x 542.2 um, and
the goal of 305,000 um2 stays open. A fresh review of the change (section 5
of the design review) reached the same verdict from the specification: at
305,000 um2 the channels cannot keep the 24 um that the SRAM pin edges need
at any height, so closing the goal takes either a different arrangement of
the SRAMs or relief on the goal.

Not run
=======

The quadrant's finish and abstract on the new outline (its detailed route
and ECO stage are above), and the top's detailed route and finish, so no
final timing, IR drop, skew or sign-off figure exists for it. The quadrant
in the table is worse than run 020's in overflow and congestion and better
in timing at placement and global route, so it was first stopped there. The
goal figure of the sign-off command was not run (the early run leaves it
out), and the die area is read from the DEF. Each trial is one placement,
so the trials differ by placement as well as by floorplan.
