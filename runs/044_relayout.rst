=====================================================================
Run 044: both levels from the committed files, east band leaves split
=====================================================================

Both levels were built again from an empty build folder at commit a7290a3
on 2026-12-25, at eight threads, because the CI run of that commit built a
top that differed from run 043's: its east band leaf check read a 17.7 ps
shift and 64.9 ps of slew (run 043: 16.5 and 58.7 ps), which the open item
did not cover, and the skew check's ``late_register`` bad case was not
caught. The quadrant came out bit-identical to run 040's in every database
from synthesis to ``final.def`` (its GDS differs only in its time stamps).
The top's placement is identical to run 043's, and its tree stage onward
follows commits 0780704 and 4b59ab2 below.

Skew bad case
=============

On the tree that the committed files build, the ``late_register`` case's
link register, moved 300 um south of its leaf, arrived at 659.8 ps against
an earliest register at 570.6 ps, a spread of 111.3 ps under the 120 ps
limit. Moved 480 um it arrives at 761.6 ps and the skew item fails, as the
case requires (commit 5f289c5).

East band leaves
================

Revision B hangs its 512 link registers on the leaves that revision A has
in the east band, and the frozen tree lets it add none. Run 043's tree had
ten there, so each took about 52. The tree stage now splits the band's
leaves until there are 24, each keeping at least six of the band's
registers, and makes each a BUFx12f. The table gives the trials on the
same placement.

=======  ==============================  ==============  ===============  ================
Trial    Tree stage                      Band latency    Flow setup,      Revision B port
                                         at SS, tree     final, lumped    registers from
                                                                          the mean
=======  ==============================  ==============  ===============  ================
043      ten leaves                      not read        +13.3 ps         +32.8 ps
CI       ten leaves, a7290a3 built in    553 to 561 ps   not read         not run
         CI (leaf check, latest stage)
044a     split, new leaves on the        583 to 597 ps   -8.5 ps          +60.3 ps
         leaf's own parent
044b     as 044a, the ECO's second       as 044a         -24.7 ps         not run
         round may buffer
044      split, new leaves on a copy     565 to 573 ps   +9.1 ps          +14.7 ps
         of the parent
=======  ==============================  ==============  ===============  ================

In 044a the parent BUFx12f drove 25 leaves instead of 11, and the whole
band arrived about 25 ps later. Its final setup miss in the flow was a
quadrant-to-switch path (``u_quad_ne`` to ``gs_in[16]``), whose quadrant
clock pins arrived 20 ps later after routing than the other pair; 044b let
the ECO's second round buffer such paths, and its route lost more than the
buffers gained. 044 hangs the new leaves on a copy of the parent that the
parent's driver feeds. Its leaf check reads a 7.8 ps shift and 31.2 ps of
slew with revision B's load (limits 15 and 60 ps), and the open item of the
leaves is removed.

The flow of commit 4b59ab2 makes 044. Global route read setup -84.1 ps
(044a: -148.4 ps), detailed route ended with no violation, and the ECO's
second round spaced 19 more long nets and left +9.1 ps with the long nets
lumped and no long net over the slew limit in that model (316.8 ps at most).
The global route stage was rebuilt once at the same inputs after the build
folder moved, and gave the same figures (-84.1 ps, TNS -1,141.5 ps).

Quadrant sign-off
=================

The quadrant's whole run (``signoff run signoff/lfc_quadrant.toml -j 6
--record`` at commit a7290a3, 117 minutes beside the top's layout) ended
SIGNOFF PASS with 27 checks passed.

==========================  ========================================
Check                       Figure
==========================  ========================================
Setup, hold at FF           met, +8.8 ps
Port skew at SS, TT, FF     17.7, 19.0, 19.7 ps
Clock-pin slew at TT        28.0 ps
Data slew, worst            304.1 ps (limit 320)
IR, VDD and VSS             0.485% and 1.056%
LVS, routing, drc           pass (drc on 129 of 644 windows)
Mutants                     28 of 30, control 20 of 20
Coverage                    lines 98.3%, branches 98.2%
Bench                       runs 566 s in all (loaded)
==========================  ========================================

Top sign-off
============

The top's whole run (``signoff run signoff/lfc_cluster.toml -j 8 --record``
at commit 4b59ab2) was made beside revision B's layout and its sign-off
checks. Its timing at sign-off is given below.

=========  =====================  =====================
Corner     Setup, func (worst)    Hold (worst)
=========  =====================  =====================
SS         +1.1 ps, gs_in[119]    +34.4 ps
TT         +148.6 ps              +19.1 ps
FF         +223.8 ps              +11.0 ps, to_switch[20]
=========  =====================  =====================

Shift mode meets setup by 205.3 ps at SS and hold as in functional mode.
Data slew is over 320 ps at five pins at SS, worst 353.5 ps at
``rebuffer1142/A`` and 340.0 ps at ``u_quad_ne/scan_in[2]``, which the
flow's own model of the long nets also reads over the limit (355.0 and 346.1
ps).

Port skew is 18.1, 12.4 and 9.3 ps at SS, TT and FF (mean 537.5 ps at
SS), clock-pin slew 26.8 ps at TT. The run passed 26 checks, drc with no
marker in 649 windows, LVS, routing, equivalence, gatesim, crossings, bench
(its runs 678 s in all), coverage, mutants and levels (the quadrant's PASS)
among them, and ended SIGNOFF FAIL on ir, with electrical open on the slew
above and goals on the die area.

This time the power check found the quadrant's recorded power (843.6 mW in
all, against the top's own 102.9 mW in run 043, whose run began before the
quadrant's had recorded), and the ir check read 4.843% for VDD and 5.010%
for VSS at the NW and SW copies. In its VDD current report the M5-to-M6
joins that carry more than 0.1 mA (1,409 of 10,440) all stand on eight rows
within 8 um of the copies' centre lines, where a quadrant's cells draw along
its straps' whole length. The rows of run 042 that gave this a 'tool:'
reason, with ``make ir-joins`` standing in, are back in the open items, and
``make ir-sum`` is listed at 5.328% and 6.066% (1.279% and 2.105% with the
own check's figures).

The project's own checks on the final database: equivalence to the RTL,
the floorplan, SLVT (16.5%), skew (tree stage) and east band leaf checks,
every bad case, scan shift, scan coverage (99.52%), the handoff views and
their read-back (28 checks) and ``make ir-joins`` (0.794% VDD and 1.049%
VSS with each quadrant copy's 185.07 mW over its joins) pass. Flat timing
meets functional setup and hold (+1.06 ps at FF) and misses shift setup by
95.2 ps at SS on one path, from ``scan_in[7]`` through ten top repeaters
(973 ps from the pin) to a falling-edge scan flop in ``u_quad_ne``, which
has half the 10 ns period less the 4 ns input delay. The top's flow and
sign-off time the quadrant by its functional view, which holds no scan arc,
so no stage saw the path; run 043's route met it by 38.0 ps. It is listed
as open.

Revision B
==========

``make revb`` on run 044's revision A took 44 minutes at four threads.
The ECO joined the 512 link registers to 23 of the 24 east band leaves (the
24th clocks three band registers), 33 to 40 sinks a leaf after. At global
route the port registers arrived 14.7 ps after the mean over every fold-clock
register (run 043: 32.8 ps; 044a: 60.3 ps). Its route and the finish stage
left no violation; the flow read setup -110.3 ps at the final database.
``make check-revb`` passes: pins on the east edge in order, 417 ps budgets,
port register arrivals 574.5 to 591.9 ps, 8.9 ps from their mean (run 043:
26.4 ps). Sign-off with ``--only slack,clocks,electrical,frozen,routing,goals,equiv``:

==========================  ====================  ====================
Figure                      Run 043               Run 044
==========================  ====================  ====================
Setup at SS                 -119.9 ps, 97 ends    -102.4 ps, 65 ends
Port skew at SS, TT, FF     58.7, 59.7, 62.4 ps   20.5, 22.6, 24.4 ps
Clock-pin slew at TT        194.7 ps, 545 pins    85.1 ps, 237 pins
Data slew at SS             397 pins, 868.5 ps    416 pins, 715.7 ps
Added and moved, sign-off   2,828                 2,640
Routing                     clean                 clean
Frozen clock tree           34 ('tool:')          34 ('tool:')
Equivalence to the RTL      passes                passes
==========================  ====================  ====================

The run ended SIGNOFF FAIL: clocks failed only on the three port skew rows
of the open items, which now pass and were removed, and goals could not
read the bench and die area figures that the checks left out of ``--only``
measure (its cell bound passes). The worst setup path still runs from a
link register at the east edge (``u_link_port.to_switch[242]``) over the
trunks and revision A's arm repeaters into the switch at the centre. The
frozen check again lists 34 clock buffers as removed; the check's own dumps
of the start and final databases hold all 324 clock buffers of revision A
with the same cell and place. Revision B's whole sign-off run was not made.

``runs/044_revision_b_final.png`` is the flow's picture of revision B's
final database.

Figures against their values before the mends
=============================================

The table compares run 044 with the figures given before the mends of
commit c830338 and with runs 042 and 043.

=============================  ===================  ===================  ===================  ===================
Figure                         Before the mends     Run 042              Run 043              Run 044
=============================  ===================  ===================  ===================  ===================
Top setup at SS, sign-off      -1.8 ps (038)        -3.8 ps              +3.9 ps              +1.1 ps
Top data slew, worst pin       444.6 ps (038)       509.3 ps, 42 pins    417.5 ps, 11 pins    353.5 ps, 5 pins
Top port skew, SS, TT, FF      25.9, 22.0, 20.6 ps  55.2, 40.2, 32.2 ps  21.6, 15.6, 12.4 ps  18.1, 12.4, 9.3 ps
Revision B setup at SS         -73.9 ps (037)       -103.2 ps            -119.9 ps            -102.4 ps
Revision B routing             clean (037)          10 rules, 8 shorts   clean                clean
Revision B port skew at FF     not listed           42.1 ps              62.4 ps              24.4 ps
Revision B frozen clock tree   not run              33 changes           34 ('tool:')         34 ('tool:')
Bench check, sign-off          171.9 s (026)        321 s quiet (041)    919 s loaded         363 s quiet, runs
                                                                                              391 s
=============================  ===================  ===================  ===================  ===================

The top's three figures are past their values before the mends, its port
skew within the specification's 30 ps, and revision B's routing and port
skew are met. Revision B's setup is better than in runs 042 and 043 but not
back at -73.9 ps, its frozen item keeps its 'tool:' reason, and the bench
check (363 s quiet) is slower than its 171.9 s of run 026.

Not run
=======

Revision B's whole sign-off run was not made, and CI was not timed on a
machine running nothing else.

Bench time
==========

``signoff run signoff/lfc_cluster.toml -j 8 --only lock,design,bench`` at
commit fb8ffe3, with nothing else on the machine (13:49 UTC)::

  PASS  design       14 of 14 items passed, 74 s
  PASS  bench        16 of 16 items passed, 363 s
          note: the runs took 391 s in all; over 40 s makes gatesim and mutants slow

The command took 368 s from start to end. In the whole runs, beside other
work, the runs took 566 s (quadrant) and 678 s (top) in all.
