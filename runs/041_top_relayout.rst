=======================================================
Runs 041 and 042: the top on the run 040 quadrant
=======================================================

The top was laid out with the committed flow on the run 040 quadrant and
the STATUS mend of commit 629bea4 (run 041), then given a new ECO step for
the nets that cross a quadrant (run 042, commit 6ee8213), and run 042 went
through the top's whole sign-off. Layout at eight threads, 2026-12-24.
Floorplan to detailed route were not run again: make was told to keep run
040's databases, since only ECO settings had changed and the flow repeats
exactly, so both runs start from run 040's routed database. A clean build,
such as CI's, runs every stage.

Run 041: the committed flow
===========================

The ECO stage without run 040's 15 ps setup margin met setup and hold at
the final database in the flow's own timing, and left no router violation.
The stage report's lumped model of sign-off's extraction (each crossing
net's longest M6 or M7 run as one resistor with its coupling on the far
end) read a worst far-end slew of 411.0 ps, 8 nets over the limit and setup
-6.8 ps. Sign-off, run with ``--only slack,clocks,electrical``:

* setup at SS -23.9 ps on 3 endpoints, ``u_top_config.select[515]`` to
  ``u_global_switch.gs_in[257]``; the worst stage is the repeater hop
  ``net2334`` across a quadrant on M7 (228 um, with wires on both adjacent
  tracks over 96 to 99% of it in the lumped report);
* data slew over 320 ps at 89 pins on 44 nets, worst 504.8 ps. 24 of the
  nets are crossing nets, each at 252 ps or more in the lumped report,
  mostly with neighbours on both sides; the other 20 run 200 to 490 um
  along the horizontal arm in short M6 pieces and are not in the report's
  list;
* port skew at SS 55.1 ps against 41.65 ps, 183 of 1,025 port registers
  over (TT 40.1 ps and FF 32.1 ps meet). The earliest are the chip link's
  ``pin_out`` and ``to_switch`` registers on ``clknet_leaf_214_fclk``, a
  BUFx12f leaf of 14 sinks on the north edge (510.6 ps against a mean of
  565.7 ps). The ECO moved 46 port registers, but it aims at the mean of all
  fclk sinks in the flow's timing (551.7 ps there, where the mean over the 1,118
  port registers of the ECO's own selection is 531.2 ps) and moves a pin only to a nearby net with room. Run 039
  met this item.

Flat timing of the cluster on run 041 met setup and hold (+1.96 ps at FF in
both modes). Duty-cycle distortion in flat timing is 24.7 ps (met) and at
the tree stage 24.6 ps (met), so those two rows were removed. Skew inside a
quadrant copy is 59.5 ps rising (met) and 63.3 ps falling; neighbouring
latches 52.8 ps (both listed as the quadrant's own misses).

Run 042: crossing nets routed with free adjacent tracks
=======================================================

The ECO now reads the routed stage's lumped report, gives each crossing
net at 250 ps or more a rule with 0.096 um spacing on M6 and M7 (one free
track each side, where a neighbour couples about a third of what one on the
next track does) and routes it again. 115 nets were rerouted; detailed
route left no violation; the lumped model read 348.1 ps worst, 2 nets over
and setup -4.4 ps. Sign-off (``--only``):

=============================  =============  =============  ===================
Figure                         Run 041        Run 042        Before the mends
=============================  =============  =============  ===================
Setup at SS                    -23.9 ps, 3    -3.8 ps, 7     -1.8 ps, 1 (038)
                               endpoints      endpoints
Data slew at SS                89 pins,       42 pins,       33 pins, 446.2 ps
                               504.8 ps       509.3 ps       (039); 444.6 (038)
=============================  =============  =============  ===================

The worst slew pin (``_25983_/A2``) is on one of the arm nets, which the
rule does not touch; its slew rose by 4.5 ps with the rerouted neighbours.
The setup miss moved to ``u_top_config.select[1789]`` into
``u_global_switch.nbe_out[62]``, again a select hop across a quadrant.
Neither figure is back at its value before the mends.

Own checks on run 042: the flow gate passes; flat timing meets setup and
hold (+1.71 ps at FF) with only listed misses; the final netlist is proved
equivalent to the RTL; the scan shift run through the 21 chains and the
scan exit pass; stuck-at coverage passes; SLVT 16.5%; the tree stage's skew
and duty (24.6 ps) pass; the east band's leaves under revision B's load
shift at most 10.8 ps with 51.4 ps of slew.

Run 042's whole sign-off
========================

``signoff run signoff/lfc_cluster.toml -j 8 --record`` at commit 6ee8213,
18:53 to 21:01 UTC, beside revision B's layout::

  SIGNOFF OPEN lfc_cluster (not signed off): 24 passed; open: ir, slack,
  clocks, electrical, goals; not applicable: frozen, antenna, rebuilt,
  faults, record
  figures: ... synth_cells=14877 cell_area_um2=6482.5 power_mw=844.47
  setup_slack_ns=-0.00383 hold_slack_ns=0.009979 timed_endpoints=26380

drc passed with no marker in its 649 windows, LVS 7 of 7, levels on the
quadrant's PASS run, routing 6 of 6. The ir check read 4.843% for VDD and
5.010% for VSS, its worst nodes on quadrant copies' centre lines (the
'tool:' item above). ``make ir-sum`` then reads 5.328% and 6.066% against
3% (listed); with the own check's figures in the top's place the sums are
1.732% and 1.690%.

Revision B on run 042
=====================

``make revb`` on run 042's revision A took 106 minutes at four threads.
The ECO's own count: 512 link pins, 520 port registers and 512 pin buffers
moved, 264 gates and inverters moved, 3,453 buffers and inverters removed,
949 trunk repeaters added; 1,586 added and 1,296 moved, 2,882 together
against 2,892. Its detailed route left 20 violations (the ECO's route report) and the
finish stage's route 11, and the flow read setup -104.5 ps at the final
database. ``make check-revb`` passes: pins on the
east edge between the keep-out and the ``nbe_`` window, in order, 417 ps
budgets, port register arrivals 612.8 to 646.9 ps, 19.3 ps from their
mean. Sign-off with ``--only slack,clocks,frozen,routing,goals``:

* setup -103.2 ps on 128 endpoints (run 039: -97.9 ps on 267);
* clock-pin slew at TT 125.1 ps at 450 pins (131.0 ps at 461);
* port skew at FF 42.1 ps against 41.65 ps, 19 registers, the east band's
  loaded leaves (new);
* frozen: 33 changes of revision A's clock tree, clock buffers removed
  (37 in run 039); the removals were not traced;
* cells added and moved 2,957 by the sign-off's count (3,490 in run 039);
* routing: 10 rule violations and 8 shorts, most beside the switch at x
  429 to 433 um (24 router violations in run 039);
* goals' other items could not be judged with ``--only`` (no bench or die
  figure in such a run).

``runs/042_revision_b_final.png`` is the flow's picture of revision B's
final database, drawn by its finish stage.

Revision B's whole run was not made: the top's whole run took the machine
until 21:01 UTC, and revision B's would not have ended within the session.

IR drop
=======

Run 039's VDD current report of the ir check shows how it loads a quadrant
copy: only the joins next to one node of each of the copy's 51 M5 supply
straps, on the copy's centre line, carry current (102 of its 2,091 joins
to the top's M6, up to 3.3 mA each); all other joins carry none. A
quadrant's cells draw along the straps' whole length. The new check ``make
ir-joins`` (own script, the layout tool's grid solver) loads each copy's
power from the quadrant's whole run (185.07 mW) evenly on all of its
joins, the top's cells with the timer's power at a data activity of 0.3
(36.2 mW, against 35.9 mW of cell power in the top's sign-off power check
of run 039) and each SRAM with 5 mW, and feeds the grid over M7 as the ir
check does. On run 041's final top:

* VDD 8.73 mV, 1.247%, over the top's 1.2%, at the SRAM clock buffers in
  the 16 um clock gap between the south band's SRAMs 1 and 4, which two
  VDD M5 straps feed (x 289.2 and 294.6 um) where VSS has three; every
  quadrant join reads under 1 mV;
* VSS 4.44 mV, 0.634%.

Its bad case, each copy's power on the joins of its centre row alone, fails
at 2.84%. The IR rows now begin with 'tool:'; the VDD miss of the own check
is listed on its own. A third M5 strap for VDD in that gap was not tried.

Bench time
==========

The quadrant's sign-off bench check (``--only bench``), run at 17:00 UTC
with nothing else on the machine: 321 s, its runs 467 s in all, against 40
s (15 of 15 items pass). CI was not timed on a quiet machine: every hour of
this session ran a layout or a sign-off run beside it.

Views and documents
===================

``make handoff REVISION=a`` and ``make handoff-check REVISION=a`` were run
on run 042: every read-back item passes (pins, outline, keep-out, labels,
1,221 of 1,239 ports timed by intent, SPEF annotation, constraints read
with no warning; func mode setup +0.5 ps at SS and hold +10.4 ps at FF on
the flow's SPEF). The integration notes now give run 042's pins, reference
pins, port register means and spreads, read-back figures and scan chains.
``doc/layout.png`` shows run 042's top.
