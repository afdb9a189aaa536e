====================================================================
Run 023: the top's whole sign-off run, and the extraction gap traced
====================================================================

Both levels were built again from the committed files of commit e0ce8c4 on
a new machine (eight threads each; the quadrant to its abstract, then the
top to its final database). The stage reports equal runs 020 and 021
(quadrant final setup -6.4 ps; top final setup and hold met). The sign-off
command then ran whole on the top (``signoff run signoff/lfc_cluster.toml``,
drc included), in 33 minutes. Two trials followed, each in a worktree and
build folder of its own; neither is landed.

The top's whole run
===================

Verdict line and the failed or open checks, as printed (excerpt)::

  OPEN  electrical   7 of 13 items passed, 1053 s
        fail slew/func/SS: 319 pins over; worst rebuffer3240/A 0.4452 ns (at most 0.32), ...
        fail slew/func/TT: 234 pins over; ...   fail slew/func/FF: 211 pins over; ...
        (shift mode the same)
  OPEN  slack        40 of 42 items passed, 1055 s
        fail setup/func/SS: -0.021253 ns (at least 0), u_top_config.select[274]$_DFF_P_/QN
             to u_global_switch.gs_in[137]$_DFF_P_/D; 10 of 12679 endpoints miss
        fail min_period/func/SS: -0.038346 ns (at least 0), u_quad_ne/fclk; 4 of 4 endpoints miss
  OPEN  drc          3 of 4 items passed, 1882 s
        fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...' at
             (480.22, 278.79), (524.82, 271.23), (524.82, 326.68) in lfc_cluster
        note: the deck ran on 649 of the die's 3245 windows; --seed draws others
  OPEN  levels       0 of 1 items passed
        fail lfc_quadrant: no run of its own has judged this GDS
  FAIL  record       13 of 19 items passed
        (cell area, power, setup slack, cells, endpoints and wire length differ
         from the figures of run 011 in runs/signoff.csv)
  SIGNOFF FAIL lfc_cluster (not signed off): 25 passed; failed: record;
         open: drc, slack, electrical, levels; not applicable: frozen, antenna,
         rebuilt, faults

The 25 checks that pass include lock, size, structure, design, equivalence,
rtl, placement, coverage, crossings (8 of 8), bench (15 of 15), gatesim
(22 of 22), grid, LVS (7 of 7, the quadrant's GDS merged in), mutants,
macros, parasitics, corners, power (106.0 mW), exceptions, clocks (16 of
16: port skew 25.9 ps, clock slew 24.2 ps), constraints, SDC, IR (0.875%)
and routing (6 of 6, no router violation). Hold meets at every corner
(+10.8 ps at FF).

The only failed check, record, compared this run with the figures of run
011 that ``runs/signoff.csv`` still held for the top. Its rows now hold the
figures of this run. The drc check ran for the first time on the current
top: three V0.M1.AUX.3 markers, where run 011 had 12 failing rules on the
old layout. All three lie inside quadrant copies. Mapped back through the
copies' orientations, the first is the quadrant's own marker at (91.77,
14.18) in the SE copy, and the other two are one spot of the quadrant at
about (47.18, 21.72) in the SE and NE copies, which the quadrant's own run
did not sample. The deck judged a sample
of 649 of 3245 windows, as the command chooses; the other windows were not
judged.

Setup and slew: how the extraction differs
==========================================

Run 022 found one stage of the worst path (``net5829``, 226 um of M7 over
the SW quadrant) at 215 ps at sign-off against 148 ps in the flow, with
equal total resistance. This run traced it in a session of the flow's
timer on the final database (script not committed; read in full):

* With the sign-off command's SS parasitics read in, the flow's timer gives
  the same numbers as sign-off: wire delay 123.3 ps, slew 374 ps at
  ``rebuffer5830/A``, slack -22.5 ps. With the flow's own extraction it gives
  74.0 ps, 223 ps and +48.9 ps. So the timers agree and the parasitics
  differ.
* In the sign-off SPEF the 226 um straight M7 segment is one resistor of
  2564 ohm. Its ground capacitance sits half on each end (2.6 fF each), but
  its coupling to the two neighbour wires (18.7 fF and 23.2 fF) sits
  wholly on the far node. The flow's extractor cuts the same wire into
  resistors of about 49 ohm and spreads the coupling along them. With a
  limit that keeps the wire as one resistor (``-max_res 100000``) the flow's
  extractor still spreads the capacitance and reads 70.5 ps.
* All 214 nets with a pin over the 320 ps slew limit at SS (timed on the
  sign-off SPEF) are 225 to 275 um long; none has a non-default rule. The
  final database has 2576 signal nets of 225 um or more, so only some of
  them cross the limit, by their coupling.

So the flow cannot see this gap with its own extraction. The choices left
are in the layout (shorter straight runs, or less coupling on the long
nets: wider wires, which the kit allows only at 0.16 um and up on M6 and
M7, or wider spacing), or an extraction in the flow that models long wires
as the sign-off command does. None was tried in this run.

Trial: design repair on extracted wires in the top's ECO stage
==============================================================

The ECO stage ran ``repair_design`` with a 30% slew margin after its
extraction (flow/eco.tcl with a new setting; not landed). It found 793 slew
violations and 370 long wires and inserted 855 buffers. The stage read
setup +4.8 ps on estimates for the changed nets, but -165.4 ps after it and
-156.5 ps at the final database: the buffers for wires over the quadrants
were legalized into the arms, away from their wires. The change was
dropped.

Trials: wide wires on the long nets
===================================

The kit allows M6 and M7 wires of 0.032 um and then 0.16 um and up. A wire
of 0.16 um has about a fifth of the resistance, so the far-end coupling
would cost about a fifth of the delay. Two ways of choosing the nets were
tried on the same placement and tree, and neither routed:

* At global route, every net of 200 um or more between its pins (3858
  nets) on 0.16 um of M6 and M7: the router's extra passes were still at
  119,185 overflowed tracks after 20 passes (11,296 after all passes
  without the rule), so the run was stopped.
* In the ECO stage, only the nets that the open extractor (the one that
  sign-off runs, on a DEF of the routed database) reads at 272 ps of slew or
  more at a load pin: 465 nets. Unrouted and routed again with the wide
  rule, they left 38,178 violations with 0.16 um on M6 and M7, and 28,516
  with it on M7 alone, most of them "more nets than tracks" beside the
  horizontal arm, and the router gave up.

So the arms have no room for wide wires where these nets come down to
their pins. A rule that widens only the stretch over a quadrant, or
registers that split the longest nets at the arm, would be the next
candidates; neither was written.

Trial: the quadrant without the separate clock-net repair, at sign-off
=====================================================================

Run 022's trial was built again (same figures: global route -42.9 ps,
detailed route -8.0 ps, final -19.3 ps) and timed by the sign-off command
(``--only slack,clocks``):

=========================  ====================  ====================
Item                       Run 020               Trial
=========================  ====================  ====================
setup at SS                -1.8 ps, 4 endpoints  -14.2 ps, 25
hold at FF                 -5.6 ps, 3            -10.3 ps, 10
hold at TT                 -0.6 ps, 1            met
port skew at SS            44.1 ps, 8 over       43.9 ps, 7 over
clock pin slew at TT       met                   108.8 ps at one pin
=========================  ====================  ====================

Without the separate repair one clock net (the leaf of
``u_config.u_lanes.sram_addr[30]``) keeps a slew of 108.8 ps against 60, so
that repair does mend a real fault as well as unbalancing the branch of
run 022. The worst hold path is the same fold-loop pair of row 3 as in run
020, so the 46 ps buffer was not its only cause. The worst setup paths after
the trial's ECO stage run from the lane registers into the SRAMs' write
data, through five hold buffers that the stage's hold repair added and
load buffers at slews up to 406 ps. The trial is worse on every timing item
and is not landed.

Machine and time
================

Eight threads a run, two or three runs side by side on 15 cores. The
quadrant took 17 minutes to its abstract, the top about 5 minutes to its final
database after it, the top's whole sign-off run 33 minutes.
