====================================================================
Run 022: rebuild on a new machine, and two causes traced
====================================================================

Both levels were built again from the committed files of commit 33c1410
on a new machine (eight threads each), then timed by the sign-off command
(``--only slack,clocks`` on the quadrant, ``--only slack,electrical`` on the
top). Nothing of this run changed a committed flow file.

Rebuild
=======

The quadrant took 17 minutes from synthesis to its abstract and the top
6 minutes from synthesis to its final database (file times). Every figure that
was compared came out as in runs 020 and 021: the quadrant's stage reports
(final setup -6.4 ps), its ECO report (1718 threshold swaps, 3 port
registers, 1 macro and 4 registers moved), the top's ECO report (8 port
registers moved, setup +11.3 ps), and the sign-off items (quadrant setup
-1.8 ps, hold at FF -5.6 ps, port skew 44.1 ps; top setup -21.3 ps, minimum
period -38.3 ps, 319 slew pins over at SS).

Quadrant: a clock branch made late after the tree
=================================================

The sign-off hold path at FF (a LUT low latch of row 3, site 2, to a track's
high latch of site 1) shows the two neighbour latches clocked 609 ps and
684 ps after the edge, 75 ps apart against the 25 ps that the neighbour
latches are built to. The capture side passes ``wire9836`` (BUFx3, 46 ps),
a buffer that the clock tree stage's separate clock-net repair put on a
branch net after the tree was balanced (log of the clock tree stage: two
long wires, two buffers). The tree builder of the flow already buffers
long clock wires while it balances the tree (its own help text), so the
separate repair only unbalanced it. The same branch likely explains the
other row-3 items (setup -1.8 ps, port skew of ``gs_in_q[10]``); that is a
reading of the paths, not yet shown by a run.

A trial without the separate repair (not landed) on the same placement:

=====================  ======================  ======================
Stage, setup at SS     Run 020 (rebuilt)       Trial
=====================  ======================  ======================
global route           -210.5 ps               -42.9 ps
detailed route         -17.3 ps (ECO's read)   -8.0 ps
after the ECO stage    -5.8 ps                 -18.7 ps
final                  -6.4 ps                 -19.3 ps
=====================  ======================  ======================

The trial's ECO stage made setup worse where it had made run 020 better,
so the change is not landed. Its ECO report, read after the run, shows
that the trial's routed database had more SLVT cells (35.1% against
30.2%), so the stage swapped 4228 cells back (1718 in run 020), and that it
moved the clock pins of 24 port registers (3 in run 020). The stage's own
reading after these changes was still -8.0 ps, on estimates for the
changed nets. The likely cause of the loss is those clock moves and swaps
once their wires are extracted, as two clock moves at the top cost 36 ps in
run 020. This has not been shown by a run. Hold and skew of the trial were
not measured.

Top: flow and sign-off differ on long unbuffered nets
=====================================================

On the worst sign-off path (``u_top_config.select[274]`` to
``u_global_switch.gs_in[137]``, -21.3 ps at sign-off, +48.9 ps in the flow's
timing of the final database) the stage that drives ``net5829`` (226 um of
M7, minimum width) takes 215.4 ps at sign-off against 147.6 ps in the flow.
The two extractions agree on that net's totals: 3087 ohm and 59.3 fF in the
sign-off command's SPEF, 3078 ohm and 55.7 fF in the flow's own (the
flow's has about five times as many lines for the net). So the gap lies in
how the network is reduced or how its delay is computed, not in the layer
resistance; this is not traced further yet. The same gap is the likely
cause of the 319 slew pins. An ECO-stage slew repair on extracted wires was
written (not landed, not run).
