====================================================================
Run 034: the top's long nets over the quadrants
====================================================================

Every top net that crosses a quadrant runs unbuffered on M7, and sign-off's
extraction keeps its straight run as one resistor with all its coupling on
the far node (run 023). The run tested whether a wider spacing on those
nets, given before global route, takes the coupling and so the slew down,
and added a report that times these nets as sign-off models them. All
layouts were built from the top's clock tree database of a rebuild of
revision A from the committed files (same figures as run 021), at four
threads where that rebuild ran at eight, on the quadrant abstract of the
same rebuild.

Cause
=====

The rebuilt layout was timed by the sign-off command first (``--only
slack,electrical``, folder ``0_base``): setup -21.3 ps on 10 endpoints and
319 pins over 320 ps at SS, worst 445.2 ps at ``rebuffer3240/A``, as in run
023. Its worst net, ``net15256``, is a 2798.5 ohm M7 segment of about 224 um
with 2.85 fF of ground on each end and 54.0 fF of coupling on the far end.

The nets that cross a quadrant (1,765 with pins on both sides of one, 5
more along an arm) were listed by their pin positions, and each one's
longest M7 run was compared with the wires on the tracks beside it. Of the
1,628 runs over 150 um, sign-off puts 202 over the limit. The 80 runs that
have another crossing net on both adjacent tracks along more than 80% of
their length are all among them. Of the 370 with such a neighbour on one
side, 92 are. The crossing nets leave the south band and the arm in
bundles (at x of about 40 to 80, 140, 240, 320 to 360, 420 and 460 um, where
sign-off's nets over the limit gather), up to 10 nets in
one 0.57 um column of nine tracks, so over most of the quadrant M7 is free
while a bundle's nets sit on neighbouring tracks.

Trials
======

Spacing rule
------------

A non-default rule with 0.096 um spacing (one free track each side, width
unchanged) on M6 and M7 went on the 1,770 nets before global route
(``create_ndr``, ``setNonDefaultRule``). Global route ended at 52
overflowed tracks (78 without the rule) but read setup -206.0 ps against
-112.3 ps. The detailed router began with 297,525 violations. It then
reported that 1,764 nets gave up the spacing of their rules and that
492,892 um of wire of 1,815 nets could not keep the rule away from pins and
were written as taper, and started again. It went from 49,619 violations
after the third pass back up to 78,733 after the eighth, so the run was
stopped.

A bundle needs twice its width with the rule, and the global router found
that room only by stepping 409 nets across the quadrants in short M6 and M7
pieces (no M6 or M7 run over 150 um). With the rule on M7 alone the global routes stepped across on M6
as well (M6 demand 1.60 million against 1.00 million without the rule) and
read setup -1,252.4 ps, so that variant was not routed.

Less M7 at global route
-----------------------

Global route then counted only half of M7 over each quadrant
(``set_global_routing_region_adjustment``, ``crossing_tracks.tcl``), with no
rule, so that it spreads a bundle over more columns. The global routes
exceed that halved capacity on 23,290 gcell edges, all of which still have
free tracks. Setup at global route read -93.9 ps (-112.3 ps without the
cut), the detailed router started from 19,379 violations and ended with
none, and the ECO and finish stages left none. This layout went through
the finish stage and the sign-off command (folder ``1_track_cut``).

A stronger cut, 70% of M7 over the quadrants, was built as well (global
route left 155,737 tracks over the cut capacity on 100,329 gcell edges,
setup -136.8 ps there). The detailed router ended with no violation, but
the crossing nets came out in steps, their longest M7 runs mostly under
100 um in about 360 um of wire, and the routed repair took 29 rounds
against 23. The flow reads +4.7 ps of setup at its final database. The
lumped report finds 1,464 crossing nets there (1,766 with the half cut,
a difference not looked into), none of them over the limit (worst 304.8
ps), and reads setup at -19.7 ps. The sign-off command could
not run on this layout within the run's time, since the machine's one
top-level sign-off slot stayed taken, so it is unjudged and the half cut
stays the setting.

Report
======

The stage reports now time the crossing nets with a lumped model: the
longest M6 or M7 run as one resistor, its coupling and half its ground on
the far end, the rest of the wire in series and on the near end, set on
each net with ``sta::set_pi_model`` and ``sta::set_elmore``. Once routed,
each side's coupling follows from the wires found one and two tracks away,
with the kit's figures for M7 over M6 (0.112 fF a um a side at 0.032 um,
0.037 at 0.096 um). Before routing a neighbour is assumed on each adjacent
track, which bounds the slew but flags most of the nets (1,674 at the cut
layout's global route). The routed report was compared with sign-off's SS
parasitics of the same DEF, read into the flow's timer by a session script
that is not committed, as follows.

=============================  ==========  ==========  ==========  ==========
Figure                         Run 021     Run 021     Cut layout  Cut layout
                               report      sign-off    report      sign-off
=============================  ==========  ==========  ==========  ==========
Crossing nets over 320 ps      116         214         17          31
Of them also over at sign-off  116         -           17          -
Worst far-end slew             415.1 ps    445.2 ps    391.4 ps    422.4 ps
Setup at SS                    -11.4 ps    -21.3 ps    +6.1 ps     -2.0 ps
=============================  ==========  ==========  ==========  ==========

The report reads low by about 11% (32 ps rms over the 1,769 nets of run
021, 26 ps over the 1,766 of the cut layout) and misses the nets within
about 30 ps of the limit, but it flagged no net that sign-off passes.
Counted at 290 ps it would catch 180 of run 021's 214 nets with 21 false
ones, and 27 of the cut layout's 31 with 9 false ones.

Results
=======

The table gives the sign-off command's figures (``--only
slack,electrical``) on the rebuilt layout of run 021 and on the layout with
half of M7 taken away over the quadrants at global route, with the flow's
own figures beside them.

===============================  =====================  =====================
Figure                           Run 021 (rebuilt)      Cut layout (run 034)
===============================  =====================  =====================
Setup at global route (flow)     -112.3 ps              -93.9 ps
Router violations left           0                      0
Setup at the final database      +11.3 ps               +6.3 ps
(flow)
Setup at SS (sign-off)           -21.3 ps, 10           -2.0 ps, 1 endpoint
                                 endpoints
Hold at FF (sign-off)            +10.8 ps               +10.7 ps
Pins over the slew limit, SS     319, worst 445.2 ps    51, worst 422.4 ps
Pins over the slew limit, TT     234, worst 429.1 ps    29, worst 409.9 ps
Pins over the slew limit, FF     211, worst 420.8 ps    23, worst 403.4 ps
===============================  =====================  =====================

The worst setup path is no longer a select register over the SW quadrant
but the SE quadrant's ``gs_out[8]`` to ``u_global_switch.gs_in[232]``,
along the horizontal arm through four buffers (buffer stages of 111 and 106
ps at SS). Every select path meets. The nets still over the slew limit are
crossing nets that the cut did not move off a bundle, with neighbours on
both adjacent tracks in the report (for example ``net7083``, 99% and
100%). Sign-off's 51 pins are the loads of 31 nets, all of them crossing
nets (matched by name in the DEF).

The remaining nets need their bundles spread where they form, at the
select rows and the arm's repeaters: for example a placement that puts the
repeaters at both ends of a crossing net at the x of its far pin, so that a
bundle fans out in the south band, where M6 over the SRAMs is free, before
it climbs. That was not tried.

Failed or unchecked
===================

* The sign-off command ran only its slack and electrical checks on the cut
  layout. Its routing, drc, LVS, clocks, power and IR checks, flat timing,
  the skew and floorplan checks and CI were not run on it. The router's own
  reports show no violation after each routing step.
* All layouts of this run were built at four threads from the clock tree
  database of the rebuild at eight, so the flow's figures are not an exact
  pair with run 021's.
* The spacing rule's detailed route was stopped after nine passes, so its
  final violation count and timing are unknown.
* Before detailed routing the report assumes a neighbour on each adjacent
  track, so it bounds the slew but flags most crossing nets and is no
  screen there.
* The 70% cut was not judged by the sign-off command.
* The lumped figures come from the kit's extraction rules for a neighbour
  one or two tracks away. They read about 11% below sign-off, which was
  seen on two layouts only.
* The per-net comparison with sign-off used its SS parasitics read into
  the flow's timer (setup -22.5 ps there against sign-off's -21.3 ps on run
  021's layout, -2.6 ps against -2.0 ps on the cut layout), not sign-off's
  own per-pin listing, which holds only the pins over the limit.


