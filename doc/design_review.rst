========================
TARBES-LFC design review
========================

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets.
Each finding below is a case that failed, with the fix that the design took.
A second review of the changed design added the cases R2-1 to R2-6.
Covering runs marked "planned" have not run yet.
The bench runs named below pass on the RTL under the sign-off command's bench check, and the runs named by
their make target have run and pass.
The equivalence of both levels' netlists with the RTL (``make eq-quadrant``, ``make eq-cluster``) has run and
passes as well.
Section numbers refer to the specification, and the interface description is named where it holds the rule.


1 Plan review
=============

The findings of the plan review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR-1
     - A value computed in fold 5 and needed in fold 7 is lost, because only the LUT latches were closed
       across a rising edge and a track routed on from one high latch to the next races in one phase.
     - critical
     - Each incoming track has a high latch and a low latch behind it.
       Input selects read only high latches and the switch box reads only low latches (section 2.4).
     - Bench run ``routing`` with values that live 2 and 40 folds in switch boxes only (passes), and a
       timing run showing no path between two latches of one phase (planned).
   * - DR-2
     - The hop leg needed 374 ps against 417 ps to the high latch's closing before skew, and failed with
       60 ps of skew or an 80 um north-south link.
       The loop budget left out the bank and the repair mux.
     - critical
     - Switch-box bits load into falling-edge banks, so the hop leg has a full cycle.
       The budget counts both legs with every item (section 6.2).
       Loop cells are LVT, with SLVT only where a leg needs it.
     - Placed timing at SS reported for both legs, with scan flops, clock gates, OCV and uncertainty in
       (planned).
   * - DR-3
     - At FF the shortest hop, from a low latch opening on the falling edge to a neighbour's high latch closing
       on the same edge, is 70 ps, and hold fails above 55 ps of skew, which 60 ps allowed.
     - major
     - Neighbouring tiles' latches and north-south links are held to 25 ps of skew, with each row on one leaf
       group.
       Hold delay cells are sized at FF and counted in the hop leg.
     - Hold at FF after clock tree synthesis, and a skew report of neighbouring latches (planned).
   * - DR-4
     - In a 217 um quadrant, columns of four SRAMs give channels fed by 8, 8 and 2 SRAMs, so rows straddle
       channels and north-south links detour 100 to 300 um.
     - major
     - The plan turned the SRAMs R90 into east-west strips, which R2-2 rules out.
       The SRAMs stand in north-south columns in pairs beside two channels, with gaps where the
       north-south links cross between the channels and a middle row for an odd R (at R = 7 two channels
       of three rows and columns of 6, 5, 4 and 6), and the quadrant outline is derived from the columns
       (sections 13.1 and 14.2).
     - First quadrant floorplan and global route, with every SRAM pin reached, no overflow, and the longest
       north-south hop reported (planned).
   * - DR-5
     - A rising-edge ``gs_out`` register 200 um from a row end sampled an open low latch (1,015 ps of path
       against 808 ps), and the next fold's value passed before the edge.
     - major
     - Each row-end track ends in a high latch beside the end tile, the ``gs_`` registers stand beside the
       row ends, and the latencies are fixed in folds (section 4.2).
     - Bench run ``latency`` checking quadrant-to-quadrant, link and neighbour latencies fold by fold
       (passes), and placed timing of the row-end paths (planned).
   * - DR-6
     - The fuse pins beside the keep-out reached the farthest row of the NW quadrant in about 1,025 ps,
       against the 0.8 ns bound.
     - major
     - The fuse bits are registered on ``fclk`` beside the pins and carried by pipeline registers, with no
       timing exception.
     - Bench run ``repair`` with every bad column in every row (passes), and the crossing check of the
       quadrant's whole sign-off run (passes, run 003).
   * - DR-7
     - ASAP7 scan flops have no asynchronous reset, so registers with one could not be in a chain and full
       scan failed.
     - major
     - Resets are synchronous inside each domain.
       Only the reset synchronizers use DFFASRHQNx1, outside the chains, and ``scan_en`` holds the resets
       inactive.
       Clocks run for 8 cycles during reset (section 11).
     - Scan shift simulation of the layout netlists of both levels (``make scan-shift-quadrant``,
       ``make scan-shift-cluster``).
       Bench run ``resets`` with each domain's reset alone (passes).
   * - DR-8
     - A configuration reset cleared crossing data while the fold side loaded it.
       A fold reset cleared a lane assembly after lanes 0 to 4 were acknowledged, or a short acknowledge
       was missed and lane 7 written twice, corrupting a word with every access acknowledged.
     - major
     - Crossing data and SRAM pin registers take no reset.
       Lanes are assembled in order under a tag (SRAM, word), and a held lane sent again overwrites
       itself, so a request repeated across a configuration reset completes the word once.
       The four-phase handshake tolerates either side's reset, and STATUS.fold_reset_seen tells software to
       rewrite words in flight.
     - Bench run ``resets`` with each reset alone in mid-load, and an access in the first cycle after each
       reset ends (passes).
   * - DR-9
     - The fold latches cannot be scanned, because ASAP7 has no scan latch, and forcing them open in test
       closes loops.
     - major
     - The latches stay out of the chains and are listed (section 12.2).
       The fabric is tested by configuration patterns from ``gs_in`` to ``gs_out``, and scan coverage is
       stated without the latches.
     - Scan shift simulation of both levels (``make scan-shift-quadrant``, ``make scan-shift-cluster``).
       A configuration-pattern bench run and the coverage figure (planned).
   * - DR-10
     - In shift the SRAMs are clocked with enables from shifting flops, so random words are written.
     - minor
     - ``lfc_cfg_sram`` blocks writes while ``scan_en`` is high.
     - Bench run ``shift`` showing the SRAM contents unchanged across a shift sequence (passes).
   * - DR-11
     - The first three folds after run evaluate the word held before the halt, or X after power-up, and send
       it out, and a throughput window counted from run reads 15.3.
     - minor
     - Outputs stay 0 until fold 0's results reach them, and the workload counts from the first cycle of
       fold 0.
     - Four-state reset simulation with no unknown functional output after reset and the fabric outputs
       0 while halted (``make reset-x``).
       Bench runs ``load_run_halt`` (outputs in the first cycles after run) and ``workload`` (16 LUT
       evaluations per row cycle), which pass.
   * - DR-12
     - Revision A's BUFx4 leaves in the east band gain 23 fF in revision B, which adds 41 ps at SS and 94 to
       128 ps of clock slew, failing port-register skew and the 60 ps slew check.
     - minor
     - The east-band leaves beside the keep-out are built from BUFx12f or stronger, so that revision B's load
       shifts them by 15 ps at most and keeps their slew within 60 ps.
     - ``make check-east-leaves``: on the final database of run 021, 14 BUFx12f leaves shift by 13.5 ps at
       most and reach 52.9 ps of slew with revision B's 512 registers; revision B sign-off (planned).


2 Second review
===============

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R2-1
     - A reset asserted asynchronously into synchronously cleared registers reaches them at an arbitrary
       time, so some registers clear a cycle before others and the assertion is an untimed path.
     - major
     - Two ordinary flops follow the synchronizer, so assertion and release both reach the logic on a clock
       edge as timed paths (section 11.1).
     - Bench run ``resets`` (each reset alone in mid-load and mid-run, passes), and setup and hold of the
       reset paths in the quadrant's whole sign-off run (run 003).
   * - R2-2
     - SRAMs turned R90 are not manufacturable in a FinFET process, so the plan's east-west strips cannot be
       built.
     - critical
     - Only R0, R180, MX and MY are used.
       The SRAMs stand in north-south columns and the quadrant outline is derived from them (sections 13.1
       and 14.2).
     - The floorplan check of macro orientations at both levels, and the quadrant floorplan of run 002.
   * - R2-3
     - A configuration write while running is lost, or hangs the port.
     - major
     - A halt is acknowledged only after the pipeline has drained.
       Writes while running are acknowledged, discarded and set the sticky bit STATUS.write_while_running
       (interface description, section 3).
     - Bench run ``load_run_halt`` with lane, FOLDS, clear and top-lane writes while running (passes).
   * - R2-4
     - A stale lane left from before a fold reset completes a later word.
     - major
     - Lanes are accepted only in order under one tag, a held lane sent again overwrites itself, and the
       fold reset empties the assembly (interface description, section 3.4).
     - Bench runs ``lanes`` (out of order, repeated, mixed tags, stale lane after a fold reset) and
       ``resets`` (pass).
   * - R2-5
     - Stored state is undefined when a run starts and after a halt.
     - major
     - The fabric has a zero state: the banks load zeros while halted, switch code 0 selects a LUT output,
       and every run starts from zero (section 4.3).
     - Four-state reset simulation with the fabric outputs known and 0 while halted after reset
       (``make reset-x``).
       Bench run ``load_run_halt`` checking the outputs after halt and in the first cycles of a run
       (passes).
   * - R2-6
     - Revision A's frozen clock latency seemed to use up revision B's output budget, because the plan's
       arithmetic counted output delay from the clock pin.
     - major
     - No change of structure is needed: the port budgets count from the mean clock arrival at the port
       registers, so latency cancels.
       What binds is written into section 15: port-register arrivals within 30 ps of their mean, and an
       east-band register-to-pin delay of at most 833 - 417 - 25 = 391 ps, about 372 ps before derate, less
       the 15 ps leaf shift.
     - Check of that rule on revision A's clock tree with revision B's load, before the tree is frozen
       (planned, the tree is not built yet).


3 Findings of the layout runs
=============================

The first full-size layouts showed the cases below, which changed the floorplan and the RTL.
They were found by the runs themselves, and the changed design has not had a review of its own yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R3-1
     - Columns of up to six SRAMs made the quadrant 209.7 x 327.2 um and the die 455.5 x 775.4 um, an aspect of
       1.70 against 1.10.
     - major
     - Six columns of four around three 24 um channels, the rows snaking through the channels and row 2 split
       between channels A and B; the quadrant is 274.0 x 225.2 um and the die 584.0 x 542.2 um (section 13.1).
     - Runs 008 and 010, and the floorplan check in CI.
   * - R3-2
     - Single registers drove far loads across the die: the fold reset's last stage 1,920 select registers,
       the arm reset 960 switch registers and each port reset its output pins (-158 to -340 ps at global
       route).
     - major
     - Copies of each register, equal to it at every edge, one for each far group of loads (commit cfbc749).
     - Run 009; the eleven bench runs.
   * - R3-3
     - On the square die single-cycle paths cross half the die or more: top SRAM reads into the select
       registers, neighbour tracks across the die, the quadrants' ``gs_out`` into the switch, and the loader
       and sequencer into the quadrants' pins (-286 to -485 ps), and the 12 um arms cannot route the switch
       (130,755 router violations left).
     - critical
     - The address and load lanes pass a fold feed stage beside each quadrant's control pins, so the fold
       address leads its configuration by four cycles (commit cb86c09); the select registers stand beside their SRAMs; setup repair at global
       route only sizes cells, since its buffers lined the arm with more wire than its tracks hold; the
       switch registers of ``gs_in`` stand below their pins; a fold reset copy serves every 16 switch
       registers. The quadrant's pins and budget share were left as they are.
     - Runs 013 to 021: setup after routing from -485 ps (run 011) to met (+11.3 ps at the final database,
       run 021), router violations from 130,755 to none; at sign-off -21.3 ps on 10 endpoints (run 021).


4 Review of the fold feed change
================================

The fold feed stage and the select registers in the south band (R3-3) were reviewed against the statement of
work and the specification alone, by working a run, a halt, a sync, a clear, a lane write after a halt, each
reset alone and scan shift through the changed pipeline.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R4-1
     - A fold reset whose first edge comes one edge after a lane write to a top SRAM: the fold side had
       acknowledged the lane at the edge that sent it, the top's lane assembly, now one feed stage further,
       clears before the lane reaches it, and a one-cycle acknowledge pulse caught by the ``cclk`` side ends
       the write, so lane 7 of a word is acknowledged and never written.
     - minor
     - The fold side acknowledges one edge after it sends a lane, so a reset that drops the lane also drops
       its acknowledge (section 11.2).
     - The eleven bench runs, whose reset runs place the fold reset at varied phases; no directed run hits
       this exact edge, which is listed as a weakness.
   * - R4-2
     - The quadrant's port timing in the interface description still counted from the sequencer (applied in
       n + 3).
     - minor
     - Counted from the cycle in which the ports hold the fold (interface description, section 4.2).
     - Text.
   * - R4-3
     - The halt time in the interface description still read 8 cycles.
     - minor
     - 9 cycles (interface description, section 2.1).
     - Text.
   * - R4-4
     - The reset rules listed neither the feed registers, which take no reset, nor the select registers'
       reset in the south band.
     - minor
     - Both added (section 11.1).
     - Four-state reset check (``make reset-x``).
   * - R4-5
     - The new hops had no derived budget, and the longest select hop is about 520 um, not 450.
     - minor
     - Section 6.3 derives the select, sequencer-to-feed and feed hops; the select hop comes to 444 ps
       against 655.
     - Top layout runs 013 and 014.
   * - R4-6
     - The floorplan section did not place the feed or select registers.
     - minor
     - Section 13.2 places them.
     - Floorplan scripts (registers placed by their pins).

The review found the pipeline, halt, sync, clear, scan and revision B cases sound with the change: the fold address
leads its configuration by four cycles, the halt acknowledge at n + 9 and the zero state from n + 9 and n + 10 hold, and the feed adds
nothing to revision B's link paths or its count of moved instances.


5 Review of the outline change
==============================

The change of run 027 brings the die within the 305,000 um2 of the cluster limits at placement, by narrowing
the quadrant's channels and closing part of the SRAM gaps.
The SRAM arrangement and orientations, the row order, the channels' rows and the pin plans of both levels
are unchanged.
The changes are listed below.

==========================  ===========================  ===========================  ==============================
Item                        Runs 020 and 021             Run 027                      Reason
==========================  ===========================  ===========================  ==============================
Channels A, B and C         24.084 um                    22.896 um                    Die area and aspect
SRAM gaps, north to south   4.32, 4.32, 4.32 um          0.48, 2.16, 4.32 um          Height for the aspect
Lane registers              Placed freely, in channel B  Port band, foot of channel   Each channel's write data
                                                         B                            climbs its own channel
East band leaves            BUFx12f at least             BUFx16f above 32 band        Revision B's slew on the new
                                                         registers                    tree
Quadrant                    274.0 x 225.2 um             270.4 x 219.2 um
Die                         584.0 x 542.2 um, 1.08       576.9 x 528.7 um, 1.09
==========================  ===========================  ===========================  ==============================

Run 027 built the new outline through global route, where the quadrant's overflow is 16,603 tracks against
10,746 in run 020 and its setup -59.9 ps against -210.5 ps, and then through detailed route and the ECO
stage, which left 38 and 128 router violations.
The change was reviewed by one reviewer who had not worked on the design and was given only the
specification with the change and the diff of the flow scripts.
The review found the change not sound as submitted, and it was not adopted: the flow and the specification
keep the outline of runs 020 and 021, and the die area goal stays open.
The findings are listed below, each with the run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Finding
     - Severity
     - Outcome
     - Covering run
   * - R5-1
     - The channels lose the routing floor of 24 um that the SRAM pins need (512 write data wires take
       about 10 um of M3 and M5), and 305,000 um2 caps them at about 23.2 um at any height.
     - high
     - Confirmed: the narrower channels did not route.
     - Run 027, detailed route of trial D (38 and 128 violations)
   * - R5-2
     - Overflow is demand over capacity, so the northern gap's 4 tracks of overflow at 4.32 um show a full
       gap, not an idle one, and the 0.48 um gap is the A-B pair's only crossing in the northern half.
     - high
     - Not adopted. Per-gap overflow of trial D was not measured.
     - None
   * - R5-3
     - The die area's margin is 26 um2 and the derivation does not model the top's row snapping.
     - medium
     - The floorplan check now holds the top's die to 305,000 um2 on the real outline.
     - Floorplan check, item die_area, and its bad case
   * - R5-4
     - The 57.2% figure divides run 020's placed areas by the die, not what the floorplan check measures on
       the new netlists.
     - medium
     - The check read 57.1% on trial D's top placement.
     - Run 027, floorplan check at placement
   * - R5-5
     - The lane registers are held only through the first global placement and packed at the foot of
       channel B, where row 2 crosses the A-B pair, and no port band congestion figure is given.
     - medium
     - Not adopted. Not measured.
     - None
   * - R5-6
     - The release step in the shared scan stitching frees every held cell, not only the lane registers.
     - low
     - Not adopted.
     - None
   * - R5-7
     - No skew figure was given for the new outline, whose neighbour latch limit of 25 ps leaves about
       30 ps of hold margin at FF.
     - medium
     - Not measured: no routed quadrant.
     - None
   * - R5-8
     - The timing gain at global route mixes the outline and the lane move, and the worst paths are not
       named.
     - medium
     - Setup after detailed route was -31.9 ps against -17.3 ps in run 020.
     - Run 027, detailed route of trial D
   * - R5-9
     - The east leaf rule (BUFx16f above 32 band registers) rests on one leaf's slew at global route.
     - medium
     - Not adopted with the outline. Revision B's leaves are judged by the east leaf check and by the link
       check of run 029.
     - Runs 021 and 029
   * - R5-10
     - The south band, keep-out and the room above the top SRAMs shrink, and the quadrant's port edge
       shortens, with no top route reported.
     - low
     - Not adopted. The top was not routed on the new outline.
     - None
