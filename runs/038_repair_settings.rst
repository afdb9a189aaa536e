====================================================================
Run 038: repair settings out of setup timing, and the integrated build
====================================================================

Run 035 found that the quadrant view's minimum period of 871.3 ps did not
come from the fold loop's latch stages but from the 28 repair setting
registers (``site_shift``), whose paths run through the repair multiplexers
into the high latches of their own row and both neighbour rows. Those
latches open on the launching edge, so every such path borrowed the whole
window and passed the borrow on into the LUT legs. The registers hold the
decoded fuse setting and never change while the fabric runs: they follow
``fuse_repair`` four edges later at the top (two in the quadrant), through
pipeline registers alone, and ``fuse_repair`` changes only while the fold
reset holds (integration notes, section 5.1).

Change
======

The quadrant's constraints take the paths from the repair settings out of
setup timing in function mode (``set_false_path -setup``), hold stays timed,
and flat timing gives each quadrant copy the same exception. Two checks hold
the premise:

* ``make prove-site-shift`` proves with SymbiYosys (5 s) that each row's
  repair setting equals the decode of the quadrant's fuse pins two edges
  back, with every other input free. Its bad case, a setting that also waits
  on an enable, fails the proof.
* The bench fails any run that changes ``fuse_repair`` while the fold reset
  is released, or releases it within 4 cycles of a change. All eleven runs
  pass with it (Verilator, 37.1 s), and a bench whose fuse reset sets the
  fuses after the release fails the ``repair`` run as it must.

A multicycle path of two cycles was tried first and dropped. Through the
transparent latches behind the multiplexers the timer passed the second
cycle on as borrowed time, and global route read -595.9 ps::

  867.1 1208.6   time given to startpoint
  ...
               -595.9   slack (VIOLATED)

The build also carries the routing change of run 036 (M1 pins entered
through the pin) and the top's M7 cut over the quadrants of run 034, all at
eight threads.

ECO stage
=========

The quadrant's whole sign-off run on this build (08:00 to 08:41 UTC, below)
failed the clocks check: 79.8 ps of clock-pin slew at TT and 71.8 ps of port
skew, both at row 6's ``gs_in`` port registers, which the ECO stage had
moved onto upper nets of the tree. Three variants of the ECO stage were
run from the same routed database and judged by ``signoff run --only
slack,clocks,electrical``.

=======================================  ============  ============  ============  ============
Figure at sign-off                       As built      A: slew       B: no setup   C: no clock
                                                       repair        moves         moves
=======================================  ============  ============  ============  ============
Setup at SS                              -8.7 ps, 6    -4.6 ps, 3    -8.0 ps, 6    -8.6 ps, 2
Hold at FF                               met           met           met           met
Data pins over 320 ps of slew            2 (320.3)     5 (370.4)     2 (320.5)     3 (327.2)
Clock-pin slew at TT                     79.8 ps, 8    not run       88.4 ps, 8    69.8 ps, 1
Port skew at SS                          71.8 ps (TT)  not run       83.7 ps      47.4 ps
=======================================  ============  ============  ============  ============

A ran ``repair_design`` with a 20% margin on the extracted wires before
setup repair; its buffers slowed other nets, so it was dropped. C keeps
every clock pin on its net (``eco_setup_moves 0``, new ``eco_port_moves
0``) and is landed.

Results
=======

The table compares run 020 (revision A) with this build, flow figures at the
final database and the sign-off command's figures of variant C.

=====================================  ======================  ======================
Figure                                 Run 020                 Run 038
=====================================  ======================  ======================
Setup at placement (flow)              -57.9 ps                0.0 ps
Setup at global route (flow)           -210.5 ps               -85.5 ps
Setup after detailed route (flow)      -17.3 ps                0.0 ps
Setup at the final database (flow)     -6.4 ps                 met
View's minimum period (SS)             871.3 ps                819.9 ps
Setup at SS (sign-off)                 -1.8 ps, 4              -8.6 ps, 2 (input path)
Hold at FF (sign-off)                  -5.6 ps, 3              met
Flat timing of the quadrant            -6.4 ps, hold +0.5 ps   setup met, hold +15.0 ps
V0.M1.AUX.3 (whole run, default draw)  1 marker                none
SLVT share                             26.8%                   21.5%
=====================================  ======================  ======================

The setup miss left is an input path, ``seq_valid`` at its 333 ps budget
into the lane address registers, whose last wire sign-off reads at 320 ps
of slew. Skew by edge reads 86.2 ps rising and 92.8 ps falling on the
final layout, with 65.4 ps between neighbouring latches (own skew check).

The whole quadrant run above was made on the build before variant C, whose
layout differs only by the ECO stage's changes. On it lock, size, design,
structure, crossings, placement, LVS, equivalence, parasitics, corners,
power, rtl, coverage, grid, constrained, exceptions, sdc, macros, IR,
routing, gatesim and drc passed; drc found no V0.M1.AUX.3 marker in its
129 windows and failed only on the pending row that said it would. Variant
C's layout was judged only by ``--only slack,clocks,electrical``.

The top
=======

The top was built from synthesis on variant C's abstract and run whole by
the sign-off command (09:00 UTC on). Its flow reads setup met at the final
database (-1.7 ps after detailed routing), and flat timing of the cluster
meets setup and hold there (hold +11.3 ps at FF), where runs 020 and 021
missed by 37.4 ps. Flat timing now gives each quadrant copy the
quadrant's own exceptions, the setup false path of the repair settings and
the hold false path of the static fuse pins; without the second it read
-6.1 ps of hold from ``fuse_stage`` into a copy's ``fuse_pin``, which the
quadrant's view times without hold.

=====================================  ======================  ======================
Figure at sign-off                     Runs 021 and 023        Run 038
=====================================  ======================  ======================
Setup at SS                            -21.3 ps, 10            -1.8 ps, 1
Minimum period at the quadrant pins    -38.3 ps                met (view 819.9 ps)
Hold                                   met                     met
Pins over 320 ps of slew at SS         319 (445 ps)            44 (444.6 ps)
Clocks (port skew, clock slew)         16 of 16                16 of 16
Static IR drop, VDD                    0.875%                  4.845%
=====================================  ======================  ======================

The IR figure now counts each quadrant copy with the 185.1 mW of the
quadrant's own run. Run 023 was made on a machine that held no run of the
quadrant, and its power check read 106.0 mW for the top against 845.8 mW
in this run, so it counted the copies without power. The top's grid does not carry the
quadrants' current within its 1.2% share.

The top's whole run ended SIGNOFF FAIL with 23 checks passing. Besides the
items above, drc found one V0.M1.AUX.3 marker at (428.24, 248.01) in its
649 sampled windows, which was not traced, and record failed on power and
setup, whose figures ``runs/signoff.csv`` now holds. No further drc seeds
were drawn at either level.
