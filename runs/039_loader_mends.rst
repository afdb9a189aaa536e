=========================================================
Run 039: loader and SRAM write path mends, laid out again
=========================================================

Three defects of the frozen RTL were shown by tests that fail on it, and the
RTL was changed for them after the freeze (commit c830338). Both levels were
then built again from synthesis with the flow of run 038, unchanged, at
eight threads (23:42 to 00:37 UTC), and run through the sign-off command,
the own checks and revision B's ECO.

The defects
===========

Crossing write and fold reset
   A crossing write acknowledged just before a fold reset could complete on
   the ``cclk`` side and be performed again after the reset without an
   acknowledge. The fold reset cleared the fold side's acknowledge, so the
   fold side no longer knew that it had served the request, and the
   ``cclk`` side's veto (the fold reset event) crossed on a synchronizer of
   its own and could arrive one cycle after the acknowledge. A clear
   written while running, raced 3.50 fclk cycles after its take, was
   acknowledged as a discard and then run after the reset, and the next
   crossing write waited 13 cclk cycles for it.

   The fold side's acknowledge now marks the request as served: it is
   cleared only when the request falls or by the configuration reset, and
   the request and ``crst_n`` synchronizers no longer take the fold reset.
   A write acknowledged before the reset is complete; a write whose
   acknowledge the reset caught (in the fold feed stage, or a halt or clear
   waiting for the drain) is performed after the reset and acknowledged
   once. The ``cclk`` side completes on the acknowledge alone, so the
   relative order of the acknowledge and the reset event no longer decides
   anything. Sending the acknowledge and the reset event through one crossing
   would still have left the fold side without the served state after a
   short reset, so that was not done.

STATUS after the configuration reset
   A STATUS read taken at the first edge after the configuration reset
   returned 0x0, against 0x2 after power-up and 0x1 with the fabric
   running, because the synchronizers of the fold domain's levels were
   cleared by that reset. They now run through it, and
   ``fold_reset_seen`` follows the fold domain's held reset event while the
   reset lasts.

SRAM writes after scan shift
   The SRAM pin registers and the reset pipeline are scan flops, so after a
   shift they hold pattern bits, and the SRAMs wrote at the first edge after
   ``scan_en`` fell. Each lane assembly now has a write lock
   (``lfc_write_lock``): four DFFASRHQNx1 flops outside the chains, cleared
   asynchronously while ``scan_en`` is high, which block every SRAM write
   until the lane assembly's fold reset has been seen at four edges in a
   row. Four is one more than the pattern can hold that reset through the
   quadrant's three reset registers.

Tests that fail before the mends
================================

=====================================  ==========================================  =====================
Test                                   On the RTL before the mends                 On the mended RTL
=====================================  ==========================================  =====================
Bench ``crossing_race`` (119 races     fails: STATUS read 0x0 against 0x2 at its   passes (Verilator
of nine kinds of crossing write, and   first read; run on its own, the race part   15.4 s, simulator
the STATUS reads after each reset)     fails on a clear while running raced 3.50   11.1 s)
                                       fclk cycles after its take (next write
                                       waited 13 cclk cycles), and on FOLDS, a
                                       lane and a start raced likewise
Scan shift simulation, scan exit       quadrant netlist (placement and global      quadrant: 21 SRAMs
(every flop filled with 1, scan_en     route of the unmended build): 21 changed    unchanged; cluster:
falls with both clocks running, both   words, word 63 of every SRAM                92 SRAMs unchanged
resets as at power-up)
=====================================  ==========================================  =====================

The race part was first written as a run of its own (``status_reset``
separate), which the sign-off's design check refused as a 13th bench run,
so the STATUS reads now open ``crossing_race``. The bad case of the scan
exit check is a stray write that the testbench makes itself after
``scan_en`` falls; the unmended netlist is not kept in the tree. All twelve
bench runs pass in Verilator (62 s with the race runs separate).

The row-gate and repair-setting proofs (SymbiYosys) pass with the lock, read
through a flop model of one asynchronous load, since the proof reader takes
no more. The four-state reset simulation passes, and its two bad-case
patches were made again for the new loader and still fail as they must.

Layout
======

The flow of run 038 was not changed. The stage figures of the flow follow,
with run 038's for comparison (flow extraction, func mode at SS).

=============================  ==============  ==============  ==============  ==============
Stage                          Quadrant 038    Quadrant 039    Top 038         Top 039
=============================  ==============  ==============  ==============  ==============
Synthesized cells              37,298          37,371          14,908          14,958
Setup at placement             0.0 ps          0.0 ps          not kept        -126.0 ps
Setup at global route          -85.5 ps        -44.1 ps        not kept        -108.8 ps
Setup after detailed route     0.0 ps          0.0 ps          -1.7 ps         0.0 ps
Setup at the final database    0.0 ps          0.0 ps          0.0 ps          0.0 ps
Router violations left         0               0               0               0
=============================  ==============  ==============  ==============  ==============

The quadrant's figures at placement and global route of run 038 are those of
the rebuild of its flow at the start of this session (the same commit).

Equivalence of the RTL to the synthesis netlists and to the final netlists
of both levels passes (own check, with the equivalence checker). The scan shift simulation passes
through every chain at both levels, and stuck-at scan coverage is 99.49% in
the quadrant and 99.50% at the top, test coverage 100% at both.

Sign-off
========

Quadrant, ``--only slack,clocks,electrical`` on the final layout:

::

  FAIL  slack        36 of 37 items passed      (only a pending row left over)
  FAIL  electrical   13 of 15 items passed      (two pending rows left over)
  OPEN  clocks       5 of 10 items passed
        fail port_skew/func/SS/fclk: 0.066465 ns (at most 0.04165),
             u_config.u_lanes.sram_ce[3]$_SDFF_PP1_/CLK at 0.3547, mean 0.2882
        fail slew/func/TT: 93.462 ps (at most 60),
             g_row[3].u_row.g_site[0].g_column.u_tile.g_lut[3].u_lut_lo.u_latch/CLK
  figures: period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.022129

The quadrant meets setup and hold at every corner and every data slew at
sign-off for the first time, where run 038 missed setup by 8.6 ps on an input
path and slew at three pins. Its clock figures are worse: port skew 66.5 ps
against 47.4 ps, and one tile latch leaf at 93.5 ps of clock slew against
69.8 ps at another leaf. That leaf is also the late end of the skew (94.9 ps
rising, 100.5 ps falling) and of the worst neighbour pair (81.5 ps). It was
not traced further in this run.

Top, ``--only slack,clocks,electrical`` on the final layout:

::

  OPEN  slack        41 of 42 items passed
        fail setup/func/SS: -0.006507 ns, u_quad_nw/gs_out[11] to
             u_global_switch.gs_in[123]$_DFF_P_/D; 2 of 12683 endpoints
  OPEN  electrical   7 of 13 items passed   (33 pins over 320 ps at SS)
  PASS  clocks
  figures: period_ns=0.833 setup_slack_ns=-0.006507 hold_slack_ns=0.010569

Flat timing of the cluster meets setup and hold at the final database (hold
+1.2 ps at FF) and at the routed database that CI times (setup met, where
run 038 read -2.8 ps).

Whole runs
==========

The quadrant's whole run (00:41 to 02:59 UTC, on a machine that also ran
the top's whole run, revision B's ECO and CI) passed 23 checks, among them
LVS, equivalence, crossings, IR (0.806% of VDD, 0.766% of VSS), drc (no
marker in its 129 windows), routing, gatesim, bench, coverage and mutants
(27 of 30 and 19 of 20). It ended SIGNOFF FAIL on four checks, three of
them for reasons mended since:

* design: 13 bench runs against at most 12, mended by folding the STATUS
  reads into ``crossing_race`` (commit 6f70df4);
* slack and electrical: only the rows of run 038's setup and slew misses,
  which nothing failed under any more; the rows were removed while the run
  went on, and the three checks run again with ``--only`` pass;
* record: cell area 7,683.4 um2 against the recorded 7,054.6 um2, which
  ``runs/signoff.csv`` now holds with the run's other changed figures.

Clocks stayed open on port skew and clock-pin slew.

The top's whole run was started at 01:23 UTC, before the quadrant's had
ended, so its power check found no report of the quadrant and counted the
copies with no power (62.8 mW), and its IR check passed on that figure. The
power and IR checks were run again with ``--only`` once the quadrant's run
had ended: 844.1 mW, and 4.850% of VDD and 5.018% of VSS against the top's
1.2% share. The top's whole run had passed 23 checks when this record was
written (lock, size, structure, design, rtl, equivalence, bench, coverage,
grid, crossings, placement, LVS, gatesim, macros, power, parasitics, corners,
clocks, exceptions, constrained, sdc, routing, and mutants with 29 of 30 and
16 of 20 control mutants caught), with slack and electrical open as above. Its drc check had judged about 270 of its 649 windows at
04:00 UTC at about 3.5 windows a minute, so drc, levels, goals, faults
and record had not ended, and the run has no verdict. It was stopped at
05:18 UTC, before landing.

CI: ``.ci/run`` in a fresh clone of de790fe passed 27 of 28 steps (the SLVT
bad case no longer crossed 28%, mended in 4d70340); in a fresh clone of
4d70340 it passed all 28 steps in 108 minutes beside two sign-off runs.

Revision B
==========

The ECO script of run 037 ran unchanged on run 039's revision A (4
threads, 00:37 to 02:40 UTC). Its own link check passes: port-register
arrivals 613.4 to 650.6 ps, within 19.8 ps of their mean of 633.3 ps. It
does not close:

=====================================  ======================  ======================
Figure                                 Run 037                 Run 039
=====================================  ======================  ======================
Added and moved (ECO's count)          3,149 (final)           3,021 (before finish)
Added and moved (sign-off's count)     not made                3,490
Router violations left                 0                       24
Setup at SS (sign-off)                 -73.9 ps, 74            -97.9 ps, 267
Hold (sign-off)                        -43.1 ps at FF          met
Clock-pin slew at TT (sign-off)        143.2 ps, 474 pins      131.0 ps, 461 pins
Frozen check                           could not read netlist  37 clock tree changes
=====================================  ======================  ======================

The detailed route of the ECO fell from 61,702 violations to about 3,000
in seven iterations and then only slowly, and ended with 24. The
fixes that run 037 proposed (hold padding inside the ECO, leaves filled by
pin order, larger trunk repeaters) were not made.

Not run
=======

The sum of the two levels' IR drops (``make ir-sum``) was not run on this
build; the summed figure in the integration notes
is the sum of the two sign-off figures. Revision B's whole run, its views
and its other checks were not run.
