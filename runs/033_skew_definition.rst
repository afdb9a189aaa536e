====================================================================
Run 033: skew by edge, and the quadrant tree's two late branches
====================================================================

The quadrant's skew check read 89.9 ps against 60 ps on the final layout of
run 020 (run 024), and the open item put it down to the falling-edge banks,
whose falling arrival the tree builder does not balance. This run measured
every ``fclk`` sink of revision A's rebuilt quadrant (the rebuild of run 020,
same figures) by each edge, settled which arrivals the limits compare
(specification section 13.3), made the skew check and flat timing follow it,
and mended the tree at the clock tree stage. Every layout run used four
threads, from the rebuilt placement; the four-thread stages of the unchanged
flow gave the rebuild's figures (4_cts -1.0 ps, 5_groute -210.5 ps).

Cause
=====

The tree's duty-cycle distortion is small: the falling arrival less half a
period less the rising arrival lies between -0.2 and 11.5 ps at the 3,996
sinks of the falling edge on the final layout. The spread is the rising edge
itself, 92.0 ps over the rising-edge flops and the latches. The banks of rows
3 and 4 arrive at 358 to 368 ps and those of the other rows at 279 to 302 ps,
and the row-end latches and ``gs_in`` registers of row 3 come up to 358 ps.
Both groups hang behind the two buffers that the separate clock-net repair
put in after the tree was balanced (clock tree stage log, then the paths at
the tree):

::

  [INFO RSZ-0058] Using max wire length 135um.
  [INFO RSZ-0047] Found 2 long wires.
  [INFO RSZ-0048] Inserted 2 buffers in 2 nets.

     2   20.4   90.0   72.5 1074.0 ^ wire9835/Y (BUFx3_ASAP7_75t_L)
     1    1.9   27.7   35.5 1109.4 ^ g_row[4].u_row.u_bank_gate.u_gate/GCLK (ICGx1_ASAP7_75t_L)
     1   10.3   49.1   60.8 1103.9 ^ wire9836/Y (BUFx3_ASAP7_75t_L)
    15   16.6   35.5   48.4 1152.3 ^ clkbuf_4_11__f_fclk/Y (BUFx8_ASAP7_75t_L)

The tree had driven the clock gates of rows 3 and 4 (channel B, x = 137 um)
and one branch of row 3 from buffers in channel C (x = 218 um), 104 to 138 um
away. The repair split these two nets with a BUFx3 each, 72.5 and 60.8 ps,
which nothing balanced again. ``wire9836`` is the 46 ps branch of run 022.

Definition
==========

A skew limit now compares one edge at a time: the rising edge over the
rising-edge flops and every latch, the falling edge half a period back over
the falling-edge flops and every latch. A path that launches and captures on
one edge sees only that edge's spread, and both legs of the fold loop are
such paths. The distortion between the edges gets a limit of its own, 25 ps
either way at every sink of the falling edge, from the 29 ps that the SRAM
read into a falling bank leaves (section 6.2). The neighbour rule (25 ps)
pairs each high latch with every latch of another tile or row end that
reaches its input through logic: 8,528 pairs. ``checks/skew.tcl`` has the
items skew, duty and neighbours, and flat timing the same for the level and
each quadrant copy; at the top the neighbours are left to flat timing, since
the tiles lie inside the quadrant's view.

Fix and trials
==============

The tree is built with ``set_cts_config -distance_between_buffers 100``
(``cts_buffer_distance``), so that it buffers its long wires while it
balances, and the clock-net repair finds none. Two more trials aimed at the
neighbour latches, which still fail; neither was kept. Trial 2 balanced the
tree on M4's wire values, which put the neighbours at 12.9 ps on estimates
after the tree but at 47.4 ps once routed. Trial 3 left BUFx4 out of the
tree, since BUFx4 stages stood on the late side of the worst pairs that
were read (65.6 and 50.5 ps on one of them); it read 47.3 ps after the tree
and setup was worse at global route, so it was stopped in detailed routing.

The table gives the flow's stage reports (func mode, setup at SS and hold at
FF) and the skew check (estimates after the tree, extraction on the final
layout). Skew is rising / falling spread, duty the range at the falling
sinks, neighbours the worst pair and the pairs over 25 ps.

===================  ================  ================  ================  ================
Figure               Revision A        Landed (trial 1)  Trial 2           Trial 3
===================  ================  ================  ================  ================
4_cts setup, hold    -1.0, 0.0 ps      -0.3, 0.0 ps      0.0, -2.4 ps      0.0, 0.0 ps
4_cts skew           83.5 / 82.5 ps    51.6 / 55.7 ps    16.5 / 18.5 ps    53.5 / 58.3 ps
4_cts duty           -2.0 to 10.4 ps   -2.2 to 6.0 ps    1.6 to 17.1 ps    -4.7 to 10.3 ps
4_cts neighbours     52.7 ps, 613      37.0 ps, 356      12.9 ps, 0        47.3 ps, 422
5_groute setup       -210.5 ps         -40.9 ps          -57.9 ps          -73.4 ps
5_groute hold        -0.1 ps           0.0 ps            -38.8 ps          0.0 ps
5_groute overflow    10,571 tracks     10,532 tracks     14,215 tracks     12,999 tracks
final setup, hold    -6.4, 0.0 ps      0.0, 0.0 ps       -1.7, 0.0 ps      not run
final skew           92.0 / 89.9 ps    44.3 / 53.9 ps    50.3 / 49.1 ps    not run
final duty           -0.2 to 11.5 ps   -0.8 to 9.5 ps    2.7 to 18.7 ps    not run
final neighbours     65.8 ps, 638      34.2 ps, 317      47.4 ps, 387      not run
===================  ================  ================  ================  ================

The landed layout was timed by the sign-off command (``--only
slack,clocks``, folder ``/var/cache/skew-signoff/t1``) and flat (``make
flat-quadrant``).

=========================  ======================  ======================
Item                       Revision A (run 020)    Landed
=========================  ======================  ======================
Setup at SS, sign-off      -1.8 ps, 4 endpoints    -12.6 ps, 4 endpoints
Hold at FF, sign-off       -5.6 ps, 3 endpoints    +7.2 ps
Port skew, sign-off        44.1 ps (limit 41.7)    27.0 ps
Clock skew, sign-off       passed                  57.5 ps, passed
Clock-pin slew at TT       passed                  27.7 ps (limit 60)
Flat setup at SS           -6.4 ps                 -13.6 ps
Flat hold at FF            +0.5 ps                 +13.9 ps
Flat skew                  87.5 / 88.3 ps          49.4 / 57.3 ps
Flat neighbours            66.7 ps, 723 pairs      32.8 ps, 268 pairs
=========================  ======================  ======================

Revision A's flat skew and neighbour figures are this run's reading of the
rebuilt layout of run 020 with the new items.

The setup miss moved: the four endpoints are now ``seq_valid`` into
``u_config.u_lanes.sram_addr[0]`` and its neighbours, whose clock arrives
about 27 ps before the port registers' mean, and which the flow's own
extraction read as met (0.0 ps), so its ECO stage did not clock them later.

Top on the landed quadrant
==========================

The top was rebuilt from synthesis on the landed quadrant's abstract (four
threads). Its own skew check passes (103.7 / 108.1 ps, duty 19.4 to 24.2 ps
at the quadrant pins' windows), but its setup does not: the flow reads
-58.7 ps at the final database, where run 021 read +11.3 ps. The worst path
runs from ``u_quad_sw`` ``gs_out[6]`` to ``u_global_switch.gs_in[342]``. The
top's tree balances its registers to the quadrant pins plus the view's
insertion, and the new view's latest insertion is 341.9 ps against 367.1 ps,
so the tree now ends at 559.5 ps against 591.9 ps (clock tree stage logs).
The quadrant's port registers did not move with it (mean arrival 323.9 ps at
sign-off against 320.2 ps in run 020), so the hop from ``gs_out`` lost that
time. Whether the four threads add to it was not separated. Flat timing of revision A's layouts and of run 033's (``make
flat-session-cluster-func-SS`` and ``-func-FF``):

=========================  ======================  ======================
Item                       Runs 020 and 021        Run 033
=========================  ======================  ======================
Setup at SS                -37.4 ps (fold loop)    -54.7 ps (gs_out hop)
Across quadrant edges      +18.8 ps or more        -6.3 to -30.3 ps
Hold at FF                 +0.5 ps                 -14.3 ps (fuse pins)
Skew, cluster              101.3 / 89.9 ps         79.3 / 81.9 ps
Skew, each copy            87.5 / 88.3 ps          49.4 / 57.3 ps
Duty in the copies         10.0 to 25.0 ps, 13     15.5 to 28.0 ps, 2,933
                           over                    over
Neighbours, each copy      66.7 ps, 723 pairs      32.8 ps, 268 pairs
=========================  ======================  ======================

The top's trunk adds 10 to 18 ps of distortion to the quadrant's own, so
the duty limit binds at the cluster, not in the quadrant. The clock-pin slew
at TT, read on the extracted final DEF over the top's registers, SRAMs and
quadrant pins by a script of this run (not the sign-off command), is at most
50.9 ps (48.2 ps on the rebuild of run 021), against 60 ps.

Not done
========

No whole sign-off run, CI run or GDS check was made on either level. The
top's sign-off clocks check was queued for the machine's sign-off lock and
stopped unrun, so the top's clock-pin slew has only the own reading above. Every run here used four
threads, while CI builds with eight; the unchanged quadrant gave the same
stage figures at both, the changed one was not built at eight. The neighbour rule stays
open at 34.2 ps: the builder's estimate of the routed clock wires is the
likely cause (11.1 ps of skew on the flow's own estimates after the tree
against 44.3 ps extracted), which two trials did not mend. Each bad case of
the new items was seen to fail: ``tests/cases/skew`` (late bank, inverted
leaf, late latch) on trial 2's tree, and ``make flat-cases`` (six of six) on
the landed layout.

Outcome
=======

The specification's definition, the skew check's and flat timing's new items
and their bad cases were landed. The tree change (``set_cts_config
-distance_between_buffers 100``) was not landed, because the top rebuilt on
its abstract missed setup by 58.7 ps on the quadrants' ``gs_out`` hop, which
needs the top's tree balanced to the quadrant's port registers first. The
quadrant of run 038 keeps revision A's tree settings, so its skew and
neighbour figures are read again in that run.
