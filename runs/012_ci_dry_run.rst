=============================
Run 012: CI in a fresh clone
=============================

The CI entry ran as continuous integration runs it, in a fresh clone of
commit fed8527 with an empty build folder, the locked limits beside it and
no HOME, beside the two whole sign-off runs of runs 010 and 011. It took
85 minutes, and its layouts matched runs 010 and 011 stage by stage (the
quadrant's global route -210.5 ps, the top through detailed routing in
15 minutes).

The table below lists its steps.

=======================  ======  ====================================================
Step                     Result  Note
=======================  ======  ====================================================
flow-quadrant            PASS    synthesis to final database and GDS, 3,010 s
abstract-quadrant        PASS    LEF and three timing views
flow-cluster             PASS    through detailed routing, 872 s
reset-x                  PASS    four-state reset simulation
function-quadrant        PASS    lock, design, bench, coverage, mutants, 2,732 s
function-cluster         PASS    the same, 3,143 s
early-quadrant, -cluster PASS
eq-quadrant, -cluster    PASS    latest stage against the RTL
scan-shift, both levels  PASS
floorplan, SLVT, skew    PASS    failures listed as open pass as such
flat-quadrant, -cluster  PASS    misses listed as open
scan-coverage, both      PASS
flow-gate                PASS    setup and router misses listed as open
bad-cases                FAIL    the reset check passed on its bad case
=======================  ======  ====================================================

The function checks gave 28 of 30 mutants caught at each level (93.3%, at
least 85%), with 20 of 20 control mutants at the quadrant and 15 of 20 at the
top (at least 70%), and 100% of lines and branches at both levels.

The four-state reset check passed on its bad case, a loader without the
reset of rp_ack. In four-state simulation the unknown reset of the first
cclk edges takes the else branch, which gives rp_ack a known value before
the reset acts, and the shared clock drivers of the bench now start cclk at
a phase where that happens. The check is blind to such a missing reset. That
case stays in as a listed miss (``bad-reset-x-ack``), and the check is now
shown to fail on a loader without the reset of STATUS.write_while_running,
whose value stays unknown (commit a0596c8). The bad cases and the listed miss
were run again in the same clone at commit 3207088: every bad case failed as
it must (37 cases), and the missed case passed the gate as a listed open
item. The bench change of commit bfd8fcc was checked by the eleven runs in
the simulator and in Verilator, not by a new CI run.
