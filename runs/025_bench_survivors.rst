====================================================================
Run 025: tests for the top's surviving mutants
====================================================================

The top's mutant check of run 023 left two mutants of all kinds and four
control mutants alive. Two tests were added to the testbench, written from
the specification.

* The configuration-pattern run now loads the select words in four turns
  at two lane shifts, so each LUT input reads every side and lane, and each
  select takes all sixteen of its codes where it took two.
* The resets run ends with a fold reset that finishes just after a
  configuration reset begins. STATUS.fold_reset_seen must then read 1
  (specification sections 10.2 and 11.2). The reference model does not
  follow this overlap by itself, so the test sets the model's expected bit
  by hand before it reads STATUS.

Each was seen to fail on its mutant applied by hand to a scratch copy of the
RTL, which was then deleted. The sign-off command then ran on the unchanged
RTL, first with the four turns alone (eight codes a select) and then with
the final tests. The figures before are those of run 023 at the top and of
run 020 in the quadrant.

==========================================  ==========  ==========  ==========
Check (``signoff run ... --only``)           Before      Four turns  Final
==========================================  ==========  ==========  ==========
top mutants, all                            28 of 30    29 of 30    30 of 30
top mutants, control                        16 of 20    17 of 20    17 of 20
top bench (11 runs)                         124 s       154 s       178 s
top coverage, lines and branches            100%        100%        100%
quadrant bench                              pass        144 s       not run
quadrant mutants, all and control           28, 20      not run     29, 20
quadrant coverage, lines and branches       100%        not run     100%
==========================================  ==========  ==========  ==========

``make bench`` (the four-state simulator) and ``make bench-verilator`` pass
all eleven runs with the final tests (the configuration-pattern run takes
9.3 s and 17.8 s in them).

Survivors left
==============

* Survivor 27 (an input of a spare tile's select mux inverted, which the
  mutated netlist places at code 0 of that tile's select 5) survived the
  four turns and is killed by the lane shifts.
* Survivors 99 and 103 force a row's bank clock enable on, and 106 inverts
  the drain term of row 0 of quadrant 2. By a reading of the design, not a
  proof, none of them changes a pin under legal use: whenever the gate would
  be off the banks already hold zeros, and the word that row 0 of quadrant 2
  keeps for one cycle after a halt reaches only LUTs that hold zeros. The
  same change in row 0 of quadrant 1 fails four runs on ``nbe_out``. Each of
  the three, applied by hand, passed every run of the four-turn bench.
* The quadrant's survivor 7 forces row 5's bank clock enable on, the class
  of 99 and 103.
