====================================================================
Run 025: tests for the top's surviving mutants
====================================================================

The top's mutant check of run 023 left two mutants of all kinds and four
control mutants alive. Two tests were added to the testbench, written from
the specification.

* The configuration-pattern run now loads the select words in four turns,
  so each LUT input reads every side, and each select takes eight of its
  sixteen codes where it took two. That run grows from 9,356 to 32,411
  cycles.
* The resets run ends with a fold reset that finishes just after a
  configuration reset begins. STATUS.fold_reset_seen must then read 1
  (specification sections 10.2 and 11.2).

Each was seen to fail on its mutant applied by hand to a scratch copy of the
RTL, which was then deleted. The sign-off command then ran on the unchanged
RTL:

==========================================  ===============  ===============
Check (``signoff run ... --only``)           Run 023          Run 025
==========================================  ===============  ===============
top mutants, all                            28 of 30         29 of 30
top mutants, control                        16 of 20         17 of 20
top bench (11 runs)                         pass, 124 s      pass, 154 s
top coverage, lines and branches            100%             100%
quadrant bench                              pass             pass, 144 s
==========================================  ===============  ===============

``make bench`` (the four-state simulator) and ``make bench-verilator`` pass
all eleven runs.

Survivors left
==============

* Survivor 27 inverts an input of a spare tile's select mux. The mutated
  netlist changes the input at code 0 of that tile's select 5, which the
  four turns do not reach. Walking all sixteen codes takes four more loads
  of the select words, about 31,000 cycles and 30 s more in the sign-off
  check, so it was not added.
* Survivors 99 and 103 force a row's bank clock enable on, and 106 inverts
  the drain term of row 0 of quadrant 2. By a reading of the design, not a
  proof, none of them changes a pin under legal use: whenever the gate would
  be off the banks already hold zeros, and the word that row 0 of quadrant 2
  keeps for one cycle after a halt reaches only LUTs that hold zeros. The
  same change in row 0 of quadrant 1 fails four runs on ``nbe_out``. Each of
  the three, applied by hand, passes every run.

The quadrant's own mutant check was not run again.
