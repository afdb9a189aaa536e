=====================================================================
Run 043: the top laid out again with the fold reset mend
=====================================================================

The top was laid out from synthesis with the loader of commit 9e5ee43 (two
fold reset event lines taken in turn) on the run 040 quadrant, at eight
threads on 2026-12-25, and its ECO stage was then changed three times on
the same routed database (043a to 043d below). The flow of commit 39cb152
makes 043d, the final database. Synthesis to global route took 4.6 minutes,
detailed route 4.5 minutes and each ECO with its finish stage 8 to 13
minutes, on a machine that also ran revision B's layout and simulations.

Floorplan, tree and route
=========================

The clock gap between the south band's SRAM blocks is 18.9 um (16.2 um
before), so that VDD has four M5 straps there as VSS has three. The SRAM
channels stay 14.04 um and the fuse zone narrows from 48.7 to 47.4 um.

The tree stage and the ECO may now delay a clock subtree whose port
registers all arrive more than half the port spread early, by buffers ahead
of its driver. On run 042's routed database three buffers ahead of the
chip link's subtree moved its 512 port registers from 42 to 59 ps early to
-0.1 to 13.5 ps from the mean in the flow's timing. Run 043's tree has no
such subtree, neither on the tree stage's estimates nor on the ECO's
extraction, and its port skew meets the specification's 30 ps without it.

Global route read setup -125.0 ps with an overflow of 27,688 tracks (run
042: -161.0 ps and 37,783), and detailed route ended with no violation and
setup met in the flow's timing.

ECO stage
=========

The table gives the ECO variants on the routed database, each signed off
with ``--only`` on its final database. 043a is the ECO of commit 4edf99f;
043b adds a second round (the route's new wires read again, new offenders
spaced, slew repaired and late paths sized with the long nets lumped) and
lowers the spacing bar from 250 to 220 ps; 043c sizes the second round to
a 15 ps margin; 043d adds threshold swaps on the final wires.

========  ==================  =====================  ========================
ECO       Flow, lumped        Sign-off setup at SS   Sign-off slew at SS
========  ==================  =====================  ========================
043a      +2.5 ps, 314.6 ps   -19.5 ps, 4 endpoints  7 pins, worst 402.6 ps
043b      -1.8 ps, 436.9 ps   -10.6 ps, 7 endpoints  8 pins, worst 424.1 ps
043c      -2.9 ps, 432.7 ps   not run                not run
043d      +13.3 ps, 432.7 ps  met (+3.9 ps, func)    10 pins, worst 417.5 ps
========  ==================  =====================  ========================

043a's worst path ran from a select register across the SW quadrant
into ``nbw_out[49]``. Against the flow, sign-off read the hop after
``net5563`` (225 um of M7 across the quadrant, 247.3 ps in the lumped
report, just under the bar) 52 ps slower. The ECO's route had also put new
wires beside crossing nets that had none: ``net3583`` went from 153.8 to
314.6 ps in the lumped report. A second round catches such nets, but its
own route moves wires again (``net2034`` from 181.2 to 330.8 ps), so the
round sizes late paths to a margin and the threshold swaps, which keep
every footprint and wire, finish the setup repair. In 043d the flow read
+13.3 ps with the long nets lumped, and the whole sign-off run below reads
the result.

The data slew left at sign-off is on nets whose route the ECO made longer:
``net6428``, spaced in the first round, took 371 um of wire for a span of
233 um across the SE quadrant; the others cross a quadrant unbuffered or
run in the arms.

Own checks on run 043
=====================

The flow gate passes. The final netlist is proved equivalent to the RTL of
commit 9e5ee43, and so is revision B's. Flat timing meets setup and hold
(+11.26 ps at FF in both modes) with only the quadrant's listed misses
inside each copy; the cluster's skew is 64.3 ps rising and 67.1 ps falling,
duty-cycle distortion 21.8 ps. The scan shift run through the 21 chains
passes, stuck-at coverage is 99.50% (test coverage 100%), SLVT 16.5%, and
the tree stage's skew (75.8 and 84.7 ps) and duty (24.7 ps) pass. The views
of revision A were written and read back with every item passing (setup
+13.3 ps at SS and hold +11.3 ps at FF on the flow's parasitics). The four-
state reset check passes on the new loader, and its two bad cases fail.

The east band's leaves under revision B's load fail their own check: run
043's tree has ten leaves there (run 042: 18), and with 51 or 52 link
registers added each shifts 15.1 to 16.5 ps against 15 ps, slew 58.7 ps at
most. This is listed.

Whole sign-off runs
===================

``signoff run signoff/lfc_cluster.toml -j 8 --record`` (127 minutes) and ``signoff run
signoff/lfc_quadrant.toml -j 4 --record`` ran side by side from 04:10 and
04:25 UTC, on the tree of commit d461b0c with the open items as they stood
then, beside revision B's layout and its checks.

The top's run read setup met at every corner (+3.9 ps at SS, from a quadrant
output into the switch), hold +11.1 ps at FF, port skew 21.6, 15.6 and 12.4
ps at SS, TT and FF, clock-pin slew 31.2 ps, IR drop 0.954% for VDD and
0.849% for VSS against 1.2% (the top's own 102.9 mW: this version of the
command gives each quadrant copy only what its view states), no marker in
the 649 drc windows, LVS, routing, equivalence, gatesim, bench, coverage
and mutants passing. It ended SIGNOFF FAIL, on three counts that are not the
layout's: the open items still listed setup, port skew and the two IR
items, which now pass ("nothing fails under the pending row"), and the
levels item found no quadrant run, since the quadrant's own run had emptied
its folder and was still going. Data slew (11 pins, 417.5 ps) and the die
area goal are open and listed. After the rows were taken out, ``--only
slack,clocks,electrical,ir`` on the same database ended SIGNOFF PARTIAL:
slack, clocks and IR pass and the listed data slew is open.

The quadrant's run (on run 040's unchanged layout, with the new loader and
bench in its function checks) had passed 26 checks and failed none when
this record was written, among them bench, coverage, gatesim, slack,
clocks, IR, drc and routing; its mutant check was still going. The IR sum
of the two levels from the whole runs' figures is 1.439% for VDD and 1.905%
for VSS against 3% (quadrant 0.485% and 1.056%, top 0.954% and 0.849%);
``make ir-sum`` itself reads both reports and was not run, since the
quadrant's report is written only at its run's end. ``make ir-joins``, run
with the quadrant's recorded 185.066 mW since its report was not there
yet, reads 0.892% for VDD and 0.976% for VSS, both within 1.2% (run 042:
1.247% and 0.634%); its bad case still fails at 2.84%.

Note that this version of the sign-off command counts only the top's own
cells and SRAMs in its power and IR figures (102.9 mW), where run 042's
count of 844.5 mW held the quadrant copies' power too.

Revision B on run 043
=====================

``make revb`` on run 043's revision A, with the ECO of commit c3d1b3e, took
48 minutes at four threads. The ECO's own count is 1,639 cells added and
1,052 moved (2,691); its route and the finish stage's left no violation.
``make check-revb`` passes: pins on the east edge in order, 417 ps budgets,
port register arrivals 592.5 to 639.2 ps, 26.4 ps from their mean. Sign-off
with ``--only slack,clocks,electrical,frozen,routing,goals,equiv``:

==========================  ====================  ====================
Figure                      Run 042               Run 043
==========================  ====================  ====================
Setup at SS                 -103.2 ps, 128 ends   -119.9 ps, 97 ends
Port skew at SS, TT, FF     met, met, 42.1 ps     58.7, 59.7, 62.4 ps
Clock-pin slew at TT        125.1 ps, 450 pins    194.7 ps, 545 pins
Data slew at SS             not run               397 pins, 868.5 ps
Added and moved, sign-off   2,957                 2,828
Routing                     10 rules, 8 shorts    clean
Frozen clock tree           33 changes            34 changes ('tool:')
Equivalence to the RTL      not run               passes
==========================  ====================  ====================

The routing, the cell count and the equivalence are closed. The clock
figures are worse because run 043's revision A has ten east band leaves
where run 042's had 18, so about 52 link registers share each; the ECO may
not add or resize a clock cell. The worst setup path runs from
``u_link_port.to_switch[230]`` at the east edge over revision A's arm
repeaters into ``u_global_switch.gs_in[230]``. On run 042's revision A the
same ECO read -122.4 ps, so the trunk and sizing changes did not close the
gap there either. The frozen check lists 34 clock buffers as removed; the
check's own dumps of the start and final databases hold all 309 clock
buffers of revision A with the same cell and place, so the item carries a
'tool:' reason. Revision B's whole sign-off run was not made.

``runs/043_revision_b_final.png`` is the flow's picture of revision B's
final database.

Figures against their values before the mends
=============================================

The table compares run 043 with run 042 and with the figures given before
the mends of commit c830338.

=============================  ====================  ====================  ====================
Figure                         Before the mends      Run 042               Run 043
=============================  ====================  ====================  ====================
Top setup at SS, sign-off      -1.8 ps (038)         -3.8 ps               met, +3.9 ps
Top data slew, worst pin       444.6 ps (038)        509.3 ps, 42 pins     417.5 ps, 11 pins
Top port skew, SS, TT, FF      25.9, 22.0, 20.6 ps   55.2, 40.2, 32.2 ps   21.6, 15.6, 12.4 ps
Revision B setup at SS         -73.9 ps (037)        -103.2 ps             -119.9 ps
Revision B routing             clean (037)           10 rules, 8 shorts    clean
Revision B port skew at FF     not listed            42.1 ps               62.4 ps
Revision B frozen clock tree   not run               33 changes            34 ('tool:')
Bench check time               171.9 s (026)         321 s quiet (041)     919 s loaded
=============================  ====================  ====================  ====================

The top's three figures are back past their values before the mends, the
port skew within the specification's 30 ps. Revision B's setup and port
skew are not, and the bench's time was not measured on a quiet machine.
CI was not timed on a machine running nothing else.

No ECO script or metal patch outside the flow serves run 043: the port
subtree delay of commit 8ad3d98 is part of the flow's tree and ECO stages
and found nothing to delay on run 043.
