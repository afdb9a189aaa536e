====================================================================
Run 036: V0.M1.AUX.3 at its cause, M1 pins entered through the pin
====================================================================

The quadrant's drc rule V0.M1.AUX.3 asks that the M1 over a cell's V0 be
exactly as wide as the V0 on two opposite sides. The rebuilt quadrant of
revision A (the flow of commit 1874165, final setup -6.4 ps as in run 020)
was read shape by shape at the marked spots, the router's pin access was
changed, and the quadrant was rebuilt from its route stage at four threads,
twice: A with the change in the routing stage's own routes (commit
4b947af), B with it in every route of the quadrant's flow (commit f7b84ca).
A four-thread rebuild of the unchanged flow gave a routed database equal
byte for byte to the eight-thread one, so the rebuilt quadrant stands as the
reference for every figure below.

1 Cause
=======

A whole-die check of the one rule (a KLayout script holding the deck's own
expression, run on all of the die; not committed) found three spots on the
reference's routed database and two on its final one. At each the router
reached a cell's M1 input pin with M1 of its own, drawn with a VIA12 at
each end, across or beside the pin's short gate tab and right over its V0.

==================  ============  ==============================  ============
Spot (um)           Net           Pin (cell)                      Final
==================  ============  ==============================  ============
(91.77, 14.18)      ``_20738_``   ``_51127_/A2`` (OAI21x1, SL)    marker
(47.17, 21.73)      ``_21286_``   ``_51695_/A1`` (AO21x1, L)      marker
(141.07, 43.07)     ``_23050_``   ``_53437_/B`` (AOI21x1, SL)     rerouted
==================  ============  ==============================  ============

At the first spot the pin's tab runs from x = 91.757 to 91.786 um at y =
14.167 to 14.185 um, with the V0 flush with it from x = 91.761 to 91.779
um. The router's wire is vertical, at x = 91.764 to 91.782 um from y =
14.148 to 14.202 um, so the M1 over the V0 is a cross. At the second the
wire crosses the AO21x1 tab over its V0 in the same way. At the third two
wires of the net run on both sides of a pin bar at its V0 and triple the
width of the M1 there. Such accesses are common (the reference's routed
database holds 19,595 M1 segments and 6,243 M1 patches), and the rule
breaks only where one lands on a V0.

A reroute of the three nets alone on a copy of the routed database (script
not committed) drew the same wires again with the reference settings. With
``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1`` it entered every
pin of the three nets by a VIA12 inside the pin, left no M1 wire on them,
and reported no violation.

2 Change
========

The quadrant's routing settings set ``via_in_pin_layers M1-M1``, which the
routes pass to the router. It then enters an M1 pin by a via that stays
inside the pin, so no routed M1 is drawn over or beside a pin's V0. The
setting acts on M1 pins only, M1 stays a routing layer, and the top, which
does not set it, is unchanged.

In A only the routing stage's two routes took the setting. The routed
repair inside that stage routes its rounds itself and kept none of its hold
rounds::

  [INFO RCX-0912] Round 1 undone: most of its cells did not route and went
  back (RCX-0953), and the rest won too little: setup slack -94.725, ...

and the ECO stage's route met 524 M1 spacing violations at its full rule
check before it closed::

  Viol/Layer          M1     M2     M3     M4
  Metal Spacing      524      2      1      0

B gives the setting to the routed repair's routes, the ECO stage's route
and the finish stage's route as well. Its routed repair kept both of its
rounds, and its ECO route's full rule checks found no M1 violation.

3 Results
=========

The table compares the reference with A and B (flow reports, func mode at
SS for setup, the worst hold of both corners, and the whole-die check of
the rule).

=====================================  ==========  ==========  ==========
Figure                                 Reference   A           B
=====================================  ==========  ==========  ==========
V0.M1.AUX.3, whole die, routed         3           0           not run
V0.M1.AUX.3, whole die, final          2           0           0
M1 segments, routed database           19,595      7,723       not counted
Setup at detailed route                -17.3 ps    -15.3 ps    -15.4 ps
Setup after the ECO stage              -5.8 ps     -37.9 ps    -5.2 ps
Setup at the final database            -6.4 ps     -37.9 ps    -5.4 ps
TNS at the final database              -42.0 ps    -103.8 ps   -49.8 ps
Hold at the final database             +0.49 ps    +0.76 ps    -0.30 ps
Router violations, every stage         0           0           0
=====================================  ==========  ==========  ==========

A's loss of setup lies on one net. The worst path runs from
``u_config.u_lanes.lane_data[41]`` through ``load_slew9052`` (BUFx12f) to
``wd_in[41]`` of the channel A SRAMs, eight SRAMs along the column edges.
In the reference that net runs on M5 and M4 (134.3 and 115.6 um, 20.9 um
of M1) and the path has +99.4 ps. In A it runs on M3 and M1 (99.2 and 87.1
um, 18.0 um of M5), the slew at the SRAM pin is 946.6 ps, and the path has
-37.9 ps. The routing stage had left 57.8 um of M1 on it (+7.8 ps), and the
ECO stage's route took it further onto M1. Held to M3-M5 by
``set_net_routing`` and routed again alone on A's ECO database (script not
committed), the path had +50.4 ps. B's worst setup paths are the fold-loop
latch paths of row 3 (-5.4 ps), and its worst hold path is a fold-loop path
from a LUT low latch of row 3 (-0.3 ps), the classes of the open timing
items.

The sign-off command's drc check (``--only drc``) judged A's final layout
at three draws, each of 129 of the die's 644 windows (about 222 windows in
all). The spots column names the spots that lay inside a judged window,
read from the V0 extent of each window's GDS. The folders lie under
``/var/cache/drc-signoff/``.

=======  ===========  ===============================  ======================
Draw     Folder       Spots judged                     Result
=======  ===========  ===============================  ======================
default  drc-default  (91.77, 14.18), (141.07, 43.07)  no marker; fails only
                                                       on the stale pending
                                                       row
seed 1   drc-1        (91.77, 14.18), (141.07, 43.07)  PASS, no marker
seed 2   drc-2        (47.17, 21.73), (141.07, 43.07)  PASS, no marker
=======  ===========  ===============================  ======================

The sign-off command's slack check was not run on either layout. Both runs
waited on the machine's one sign-off lock behind other runs. A's was
stopped unrun at 07:08 UTC so that B's could go first, and B's was stopped
unrun at 07:27 UTC, when it could no longer end in the time set for this
run. The timing figures above are the flow's own.

4 Not checked
=============

B's final layout, which the committed flow makes, was not judged by the
sign-off command's drc check at any draw, only by the whole-die check of
the one rule. A's layout was judged by the drc check in the sampled windows
only. LVS, antenna and the rest of sign-off were not run on either, and the
top was not rebuilt on the new quadrant.
