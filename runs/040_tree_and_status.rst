=====================================================
Run 040: quadrant clock tree, and the STATUS clear
=====================================================

The quadrant was laid out again from floorplan with a changed clock tree
and a slew repair in its ECO stage, and signed off. The top was laid out on
it with the STATUS mend of commit 629bea4 and did not close. Layout at
eight threads, 2026-12-24.

Quadrant clock tree
===================

Run 039's late clock leaf was traced at sign-off's TT extraction:
``clkbuf_leaf_104_fclk`` at (217.6, 59.9) in channel C drove eleven latches
of channel B across an SRAM column pair, 121 um of wire, 93.5 ps at the
latch pins. Upper tree nets ran 250 to 300 um, with 110 to 150 ps of slew at
the next buffers. Trials on run 039's placement, judged at sign-off:

=================================================  ============  ============  ============
Figure                                             Run 039       Clusters 40   Run 040
                                                                 um, leaves    (also wires
                                                                 45 ps         buffered
                                                                               every 100 um)
=================================================  ============  ============  ============
Skew, extracted final database, rising / falling   94.9 / 100.5  85.3 / 94.0   60.7 / 63.9
Neighbouring latches                               81.5          81.6          52.2
Port skew at SS (limit 41.7 ps)                    66.5          not run       met
Clock-pin slew at TT (limit 60 ps)                 93.5, 2 pins  not run       met
Flat timing skew, rising / falling                 89.0 / 88.0   not run       59.5 / 63.3
=================================================  ============  ============  ============

The chosen tree left one data pin over the slew limit: a 232 um SRAM write
data net, 373 ps at a repeater on the flow's own extraction and 363 ps at
sign-off. The ECO stage now runs ``repair_design`` on the extracted wires
where a level allows it (the quadrant); it inserted one buffer, and
electrical passes.

The quadrant's whole sign-off run (commit 989ad2b, 8 jobs, 80 minutes, on a
machine also running the top's layout and a mutant check) ended::

  SIGNOFF PASS lfc_quadrant: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record
  figures: ... cell_area_um2=6763.7 power_mw=185.07 setup_slack_ns=0
  hold_slack_ns=0.008846

Own checks on it: equivalence of the final netlist to the RTL passes, scan
shift through the four chains and the scan exit pass, stuck-at coverage
99.32% (test coverage 100%), SLVT 12.4%, duty 0.7 to 10.2 ps. Skew and
neighbours stay open (listed).

STATUS clear and write lock
===========================

Commit 629bea4: the held fold reset event sets ``fold_reset_seen`` only at
the edge that records it. The new ``crossing_race`` cases fail on the
previous loader in three of four cases (0x0000_0002 read after the clear)
and pass on the new one. The shift run now sets every write lock with
``scan_en``, gives a one-edge fold reset that must leave it set, and loads
and checks a new configuration after both resets; it fails on the three
write-lock mutants that survived run 039, each applied by hand, and the
sign-off mutant checks (``--only mutants``) catch them: quadrant 28 of 30
and 20 of 20, top 30 of 30 and 16 of 20. Interface 3.3's figure was checked
by a directed simulation of the current RTL: a configuration reset can
leave the bit set up to 2.1 cclk cycles after the later of the rise of
``frst_n`` and the first edge of normal running.

Top
===

The top, synthesized with the new loader and laid out on this quadrant,
routed with no violation and met setup at its routed database (flow
extraction), but its ECO stage, which aimed 15 ps over setup in this run,
ended at -38.5 ps (TNS -117.8 ps) on the final database. That setting was
taken out afterwards; the top was not laid out again, and neither this top
nor revision B on it went through sign-off. The top's whole run of run 039
had in fact ended (04:59 UTC) with SIGNOFF FAIL: drc judged no marker in
its 649 windows (its V0.M1.AUX.3 row was stale and is removed), and it
failed otherwise only on rows and on record, as the README states.

Reading run 039's IR report: each quadrant copy's worst node is the copy
itself, at its centre, with the top's own cells at most 6.3 mV down. The
check gives a hardened block its whole power (185 mW) as one instance;
whether that is a limit of the check or a real weakness of the top's grid
was not settled.

Not run
=======

The top's and revision B's whole runs on the current RTL, the IR sum, the
bench and CI timed on a quiet machine.
