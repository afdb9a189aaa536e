====================================================================
Run 028: the top's views for chip integration, and their read-back
====================================================================

``make handoff REVISION=a`` wrote revision A's views from the top's final
database of run 021 (the rebuilt layout of run 023, unchanged since), and
``make handoff-check REVISION=a`` read each back with KLayout and OpenSTA.
Three threads for the layout sessions. The views took 32 s and the
read-back 2 min 48 s. Where revision B has no database, both targets stop
at once::

  handoff-b: revision b has no build/lfc_cluster_revb/7_finish.odb, so its views cannot be written
  handoff-check-b: no lfc_cluster.gds in build/handoff/b (make handoff REVISION=b)

The abstract closed the chip out
================================

The first abstract, written straight from the final database as the
quadrant's is, obstructed every layer from M1 to Pad over the whole die,
the keep-out included. The keep-out's routing blockages reach M8, M9 and
Pad, and the abstract counts every layer that holds a shape as used over
the whole die. The chip could then neither cross the block on M8 and M9
nor route its fuse bank in the keep-out. The views session now notes the
keep-out's rectangle, takes the blockages out of that session only, writes
the abstract, and cuts the keep-out out of each obstruction. The layout
read-back holds both. On the first abstract it reads::

  FAIL keepout: (511.11, 0.00) to (584.01, 67.67) um obstructed on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad SLVTN SLVTP
  FAIL layers-above: no obstruction above M7; obstructed: M8 M9 Pad

The obstructions before and after are listed below.

============================  ==============================  ==============================
Obstructions of the abstract  Before                          After
============================  ==============================  ==============================
M1 to M7, implant layers      whole die                       whole die less the keep-out
M8, M9, Pad                   whole die                       none
keep-out, every layer         obstructed                      open
============================  ==============================  ==============================

The keep-out noted from the database is (511.002, 0) to (584.010, 67.770)
um.

Read-back
=========

The items and their results on revision A are listed below, as the logs
under ``build/handoff/a/check`` print them.

==============  ==============================================================  ======
Item            Result                                                          Status
==============  ==============================================================  ======
names           one GDS top cell and one LEF macro, ``lfc_cluster``             pass
outline         GDS and LEF (0, 0) to (584.01, 542.16) um, equal to SIZE        pass
pin shapes      1,550 of 1,550 LEF pin shapes in the GDS on M4, M5 and M7       pass
pin labels      1,241 labels equal by name, place and layer                     pass
ports           1,239 signal pins against 1,239 netlist port bits               pass
keep-out        open on every layer                                             pass
obstructions    M1 to M7 closed outside the keep-out, nothing above M7          pass
blocks          ``lfc_quadrant`` 4 times, merged; ``fakeram7_64x256`` empty     pass
timing views    SS, TT, FF: 1,239 pins; 1,221 timed, ``scan_en`` and 17 tied
                ``rp_rdata`` bits untimed by intent                             pass
constraints     func at SS, TT, FF and shift at SS: read with no warning,
                1,239 of 1,239 ports constrained                                pass
SPEF            SS, TT, FF: 134 drivers unannotated, every one on a net
                without a load; none partly annotated                           pass
netlist         ``final.v`` equal to the netlist written from the database      pass
==============  ==============================================================  ======

A read-back after main's revision B commit failed the timing views' arcs
item at every corner: the sign-off configuration's allowance of the 17
tied ``rp_rdata`` bits had moved into an included file, so the check took
them for ports without arcs. The list is now read through the included
files, and the table above is from the run after that.

Timed with the stand-alone constraints and the SPEF on the netlist, the
slacks match the flow's final figures of run 021 (+11.3 ps setup at SS,
+10.4 ps hold at FF)::

  NOTE slack: setup 11.4 ps, hold 29.0 ps       (func, SS)
  NOTE slack: setup 166.6 ps, hold 18.3 ps      (func, TT)
  NOTE slack: setup 249.4 ps, hold 10.4 ps      (func, FF)
  NOTE slack: setup 216.8 ps, hold 29.0 ps      (shift, SS)

The timing views, each written in a session of its own corner, give the
fold-domain ports from the block's clock pin::

  NOTE figures: ss, from the block's clock pin: worst input setup 150.4 ps, worst input hold -170.4 ps, latest clock to output 265.8 ps
  NOTE figures: tt, from the block's clock pin: worst input setup 99.1 ps, worst input hold -127.9 ps, latest clock to output 167.9 ps
  NOTE figures: ff, from the block's clock pin: worst input setup 75.2 ps, worst input hold -100.1 ps, latest clock to output 117.8 ps

The 134 unannotated drivers are SRAM 7's read bits 128 to 255, which carry
no select bits (1,920 of 2,048 are in use), and six cell outputs without a
load.

Clock arrivals
==============

The constraints session refers each budget to the register nearest the
mean arrival of its clock, on the flow's extraction at SS::

  sdc: fclk reference pin fuse_pin[72]$_DFF_P_/CLK at 573.8 ps
  sdc: cclk reference pin u_loader.hold_data[10]$_DFFE_PP_/CLK at 151.8 ps

The mean arrivals at the port registers, as the report of the top's whole
sign-off run 023 holds them (read in this run)::

  port_skew/func/SS/fclk  0.02585 ns, u_nbe_port.pin_out[78]$_DFF_P_/CLK at 0.5641, mean 0.59; 0 of 1025 port registers over
  port_skew/func/TT/fclk  0.021982 ns, u_link_port.pin_out[231]$_DFF_P_/CLK at 0.431, mean 0.453
  port_skew/func/FF/fclk  0.02063 ns, u_link_port.pin_out[231]$_DFF_P_/CLK at 0.3539, mean 0.3746
  clock_arrival_cclk_func_SS_ns 0.1531, TT 0.1172, FF 0.0972 (81 port registers)

The 16 ps between the two ``fclk`` figures comes from what each averages
(all the top's rising-edge registers on the flow's extraction, against the
port registers on the sign-off extraction).

Revision B, a trial
===================

Revision B's script (commit 56ddb5a) was run once in this build folder to
try the revision B targets, at three threads rather than its four, so its
layout is not revision B's record. Its detailed route ended with 122,790
violations (setup -277.0 ps at its final database), and the views session
stopped at the extraction, as it must on a faulty layout::

  [ERROR RCX-0577] 12049 faults of the layout; no parasitics are kept.

So no revision B views were written or read back. The script as main
holds it later (commit fd292f6) was tried the same way, but its run was
ended by a signal from outside this session during detailed routing (pass
42, 36,309 violations before it), as one earlier try of the first script
was. The trial's folder was then removed, so this build folder holds no
revision B database.

Bad cases
=========

``make handoff-cases`` (in the CI bad-case step, 42 s, most of it the
parasitics case)::

  case handoff-unannotated_nets: seen to fail, FAIL spef: tests/cases/flat/clock_port.spef: 59598 drivers unannotated, 128 of them on nets without a load; 59472 with a load
  case handoff-unconstrained_port: seen to fail, FAIL ports: 310 of 311 ports constrained, unconstrained: frst_n
  case handoff-keepout_closed: seen to fail, FAIL keepout: (239.85, 0.00) to (274.00, 28.05) um obstructed on LVTN LVTP M1 M2 M3 M4 M5 SLVTN SLVTP
  case handoff-untimed_port: seen to fail, FAIL arcs: 310 of 311 ports timed; untimed by intent: 0 (), untimed: scan_en
  case handoff-missing_database: seen to fail, handoff-b: revision b has no tests/cases/handoff/none.odb, so its views cannot be written
  5 passed, 0 failed

The cases read the quadrant's own final netlist and views, which CI builds
before this step. The keep-out case holds the quadrant's abstract, which
closes its whole outline, to the top's keep-out, and every other item of
the layout check passes on the quadrant's views. The timing-view case
allows no port to go untimed, so the quadrant's ``scan_en`` fails it.

Not checked
===========

The SPEF files are the flow's extraction, whose one model serves every
corner, so the three files hold the same parasitics. Sign-off's extraction
reads the long straight M7 wires slower (run 023), and this run did not
compare the two. The timing views were not compared arc by arc with flat
timing. The abstract gives no outline that leaves the keep-out to a placer,
and the views were read back with KLayout and OpenSTA only. The timing views leave out
exceptions with ``-to`` (the setup of ``scan_out``), as the writer warns,
so they are pessimistic there. The GDS was copied from the final GDS, not
streamed again. The items of names, outline, pin shapes and labels,
obstructions, blocks, the read of the constraints and the netlist's
equality were not seen to fail on a bad input. The whole CI bad-case step
was not run in this session, only its new target.
