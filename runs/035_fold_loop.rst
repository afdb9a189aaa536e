====================================================================
Run 035: the view's minimum period and the repair setting registers
====================================================================

The quadrant's timing view gave a minimum period of 871.3 ps (run 020, and
871.35 ps in the rebuild of revision A), which the top reads as -38.3 ps at
the four quadrant clock pins. This run traced that figure to its paths and
changed the quadrant's clock tree stage for them. All layout stages ran at
four threads from revision A's synthesis and floorplan, and placement at
four threads gave revision A's figures (-57.9 ps at placement, -1.0 ps after
the tree, unchanged flow).

Cause
=====

The view is written by the timing-model command of the router, one session
a corner, and its ``minimum_period`` equals what the router's
``report_clock_min_period`` reads in the same session (871.17 ps on the
final database at SS without drivers, against 871.35 ps in the view). That
command says that its figure is a guess wherever latches open. Its figure
was read again with one group of start or end points cut off at a time
(``set_false_path -setup`` in a session of its own, never in the
constraints):

=======================================================  ==============
Paths left out                                           Minimum period
=======================================================  ==============
none                                                     871.17 ps
into LUT low latches, or from any latch                  871.17 ps
into high latches                                        833.38 ps
from the 28 repair setting registers (``site_shift``)    833.38 ps
from every flip-flop                                     814.49 ps
all but row 1's ``site_shift``                           871.17 ps
all but row 3's ``site_shift``                           864.50 ps
=======================================================  ==============

So the view's figure does not come from the latch-to-latch stages of the
fold loop. It comes from the rising-edge ``site_shift`` registers, which
steer the bypass and realignment muxes in front of the high latches of
their own row and of both neighbour rows. The high latch opens on the same
edge, so the path borrows. Row 3's registers hang on the branch that the
clock-net repair of the tree stage split with a BUFx3 (``wire9836``), and
those of row 1 on a late leaf:

::

  Startpoint: g_row[3].u_row.site_shift[2]$_DFF_P_ (rising edge-triggered flip-flop)
  Endpoint:   g_row[2].u_row.g_site[2]...g_track[19].g_latch.u_hi.u_latch (positive level-sensitive latch)
       1   11.8   55.7   64.2  261.2 ^ wire9836/Y (BUFx3_ASAP7_75t_L)
                  30.1    0.3  373.1 ^ g_row[3].u_row.site_shift[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  21.3    0.1  670.6 v g_row[2]...g_track[19].g_latch.u_hi.u_latch/D (DHLx1_ASAP7_75t_L)
                  27.2    0.4  273.3 ^ g_row[2]...g_track[19].g_latch.u_hi.u_latch/CLK (DHLx1_ASAP7_75t_L)
                        410.2  667.9   time borrowed from endpoint
                                -2.7   slack (VIOLATED)

The same late launch sets the borrow of the high latches that start the
LUT leg. The worst LUT leg of the final database (row 3, site 3, track 26
to LUT 3, -3.6 ps) starts 345.6 ps into its latch's window, and its latch
hangs on the same ``wire9836`` branch (clock at 327.3 ps, against the
capturing LUT latch 278.9 ps after the falling edge). The BUFx12f that
drives 25.6 fF to five loads and the OA332x1 after it (104.4 ps with the
wire) lie on that path. With the ``site_shift`` clock pins given an ideal latency of 280 ps or
less in the same session (``set_clock_latency``), the minimum period
fell to 833.38 ps and the worst setup slack to -0.4 ps, and the figure was
then set by the lane data registers into SRAM 15's write data (-0.38 ps).

Change
======

Each row's four ``site_shift`` registers now hang on a BUFx8 of their own,
driven from the tree's fourth level (the fourth buffer from the clock port
on their own branch) and placed beside that buffer
(``flow/lfc_quadrant/clock_leaves.tcl``, settings ``early_clock_*``). The
rest of the tree is unchanged. Hung one level lower (the fifth), they gave
back most of the gain at the clock tree stage (848.94 ps in the view's
session, against 834.19 ps at the fourth level and 856.17 ps before), and
the skew check there still read 104.9 ps (110.4 ps at the fourth level,
84.7 ps before), so the fourth level was kept.

A second change, leaving out the separate clock-net repair after the tree
(``cts_repair_clock_nets``), balanced row 3 (neighbour-latch skew of the LUT
leg 14.8 ps after the tree against 39.0 ps) but was not kept: repair on
global routes left 137 slew violations against 24, and the routed repair
stayed at -8.3 ps with 67 pins over their limits after 23 rounds, when the
run was stopped.

Results
=======

The table compares revision A rebuilt from run 020's
flow with this run's layout, through its ECO stage and finish. Setup and
hold are the flow's own stage reports (SS and FF in one session, with the
port drivers). The view's figure is read from the written SS view. The figures marked
view, and those of the cause above, were read in sessions of the flow's
timer loaded as the view's session is (SS alone, no drivers), with scripts
that were not committed.

=========================================  ==================  ==================
Figure                                     Revision A          Run 035
=========================================  ==================  ==================
view's minimum period (SS)                 871.35 ps           840.81 ps
that period against 833 ps at the top      -38.3 ps            -7.8 ps (derived)
after the tree, setup WNS                  -1.0 ps             -1.2 ps
after the tree, view session's period      856.17 ps           834.19 ps
global route, setup WNS and hold WNS       -210.5, -0.1 ps     -47.5, -6.3 ps
detailed route, setup WNS and TNS          -17.3, -337.0 ps    -5.9, -7.3 ps
final, setup WNS and TNS                   -6.4, -42.0 ps      -7.8, -35.2 ps
final, worst path                          LUT leg, row 3      lane data into
                                                               SRAM 1's write data
final, LUT leg setup                       -6.4 ps             0.0 ps (borrows)
``site_shift`` to high latches, view        -2.7 ps             0.0 ps
final, hop leg hold at FF                  +0.5 ps             +4.1 ps
final, LUT-leg neighbour skew              63.7 ps             55.9 ps
SLVT share (vt check on the final DEF)     26.9% (ECO report)  26.4% (PASS)
skew check on the final DEF                89.9 ps (run 024)   141.0 ps
router violations after the ECO stage      0                   1 (M4 short)
=========================================  ==================  ==================

The view's figure is now set by the lane data registers into the write data
of SRAMs 0 and 1 (``lane_data[168]`` into SRAM 1, -7.8 ps in the flow). On
the routed database, before the ECO stage, those paths met (+1.8 ps in the
view's session) and the period read 842.45 ps, set by SRAM 8's read data
into a falling switch bank (-4.2 ps). The ECO stage swapped 2542 cells to
the slow threshold and moved the clocks of 31 port registers (3 in revision
A), among them SRAM address, enable and write-enable registers; which of
these cost the write data paths was not traced.

Costs and open points
=====================

The early registers widen the spread of clock arrivals. The skew check on
the final DEF reads 141.0 ps, from ``g_row[5].u_row.site_shift[4]`` at
265.4 ps to a row 3 switch bank at 406.4 ps. Flat timing of the cluster
(``make flat-cluster``, this quadrant with the top of run 021) reads 157.6 ps
over the cluster, over its 120 ps limit, with a ``site_shift`` register the
earliest in every copy.

Flat timing of the quadrant alone (``make flat-quadrant``) reads setup
-29.7 ps, TNS -192.3 ps at SS, on output paths of row 4 (``gs_out[7]`` to
the port ``gs_out[71]``, -3.8 ps in the flow's final report), whose
registers the ECO stage clocked on other nets; hold at FF meets by 4.05 ps.
Revision A read -6.40 ps there, on the fold loop.

The top was not rebuilt on this run's view, and flat timing shows the two
levels out of step: setup -126.2 ps at SS on ``gs_out`` registers into the
global switch (``u_quad_se/g_row[4].u_row.gs_out[5]`` to
``u_global_switch.gs_in[293]``), which the ECO stage clocked on other nets,
and hold -30.7 ps at FF in both modes, fuse stage registers into the
quadrants' ``fuse_pin`` registers. Both are paths across the quadrant pins,
not fold-loop paths.

The route stage left one short on M4 at (148.84, 29.18) um (nets
``_09627_`` and ``_13687_``), and the ECO stage's route one at
(148.84, 32.16) um (``_09689_`` and ``_13687_``); revision A had none.

The sign-off command ran ``--only slack,clocks`` on the final DEF
(``/var/cache/foldloop-signoff/1``). Its slack group ended OPEN, 31 of 36
items passing. The table compares it with run 020's sign-off.

=====================  ==============================  ==============================
Item                   Run 020                         Run 035
=====================  ==============================  ==============================
setup, func, SS        -1.8 ps, 4 endpoints, fold      -6.8 ps, 5 endpoints, SRAM 8's
                       loop of row 3                   read data into falling switch
                                                       banks of row 2
hold, func and shift,  -5.6 ps, 3 endpoints            -5.7 ps, 1 endpoint
FF
hold, func and shift,  -0.6 ps, 1 endpoint             -1.5 ps, 1 endpoint
TT
=====================  ==============================  ==============================

No fold-loop path misses setup at sign-off. The hold path is a hop of row
3, from site 2's LUT 2 low latch to the spare site's track 30 high latch,
which the flow reads as met (+4.1 ps at FF). The clocks group failed
(7 of 10 items): clock-pin slew at TT is 194.33 ps against 60 ps on the 4
``site_shift`` registers of row 3, whose BUFx8 stands beside its fourth-level
buffer in channel C and drives the wire across the B-C column pair, and port
skew at SS is 44.1 ps against 41.7 ps on 6 of 362 port registers (worst
``g_row[4].u_row.gs_out[15]``, 413.4 ps against a mean of 369.3 ps). The
slew fault is this change's: the buffer belongs beside the registers, or the
wire needs a second buffer. Neither
the top's sign-off nor the quadrant's drc and routing checks were run on
this layout.

Outcome
=======

The early clock buffers were not landed, because of the clock-pin slew
fault above. The finding that the view's minimum period comes from the
repair setting registers was taken up in run 038 as a timing exception
instead: those registers never change while the fabric runs, and with their
paths out of setup timing the view's minimum period reads 829.1 ps.
