====================================================================
Run 026: bench time, surviving mutants and the reset check
====================================================================

Bench time
==========

The sign-off bench check simulates the cluster at about 1.6 ms of wall time
for each fold cycle, because it models every fold latch with its own event
process. The eleven runs of run 025 simulate 114,243 fold cycles, and 76% of
them pass while a configuration image is loaded: a lane write crosses into
the fold domain and its acknowledge crosses back in six ``cclk`` cycles, that
is 36 fold cycles, and the runs load 2,424 lanes. The rest is mostly other
register-port requests, the power-up of each run (343 fold cycles with the
clear) and the cases themselves. No run walks a case over a long loop: the
workload measures 512 cycles of a 9,356-cycle run.

The one repeat found is in the configuration-pattern run. Every detection
pass ran its program twice, so that the second run starts from the banks
that the first left, in each of the eleven detections. The second run is
now kept in the first detection only, which saves 1,921 fold cycles (50,563
to 48,642). No other run was changed.

The table gives each run's fold cycles, the lanes that its image loads
write, and its seconds in the top's bench check before and after.

================  ============  ============  =======  ==========  ==========
Run               Fold cycles   Fold cycles   Lanes    Before      After
                  before        after         loaded
================  ============  ============  =======  ==========  ==========
workload          9,356         9,356         232      14.2 s      14.8 s
load_run_halt     5,064         5,064         96       8.4 s       8.7 s
repair            7,489         7,489         168      12.4 s      11.5 s
resets            5,262         5,262         0        8.8 s       8.3 s
sync              3,510         3,510         32       5.5 s       5.3 s
routing           4,626         4,626         112      7.3 s       6.9 s
latency           5,521         5,521         136      8.9 s       8.5 s
shift             5,208         5,208         72       8.8 s       8.9 s
lanes             7,027         7,027         64       11.0 s      11.1 s
random            10,617        10,617        272      18.0 s      15.4 s
config_pattern    50,563        48,642        1,240    82.1 s      72.4 s
total             114,243       112,322       2,424    185.3 s     171.9 s
================  ============  ============  =======  ==========  ==========

The resets run writes its words outside the image loads, in pieces around
each reset. Runs that did not change read up to 14% apart, so most of the
13.4 s that the check gained comes from a less loaded machine, and the
change itself is worth about 3 s (1,921 fold cycles at 1.5 to 1.6 ms).

The next table gives the check's figures before (on commit cd12a86) and after (on
commit 6d02d50), each from ``signoff run ... --only bench,coverage,mutants -j
2``. The machine was shared with other runs, so every wall time moves with
its load.

==========================================  ================  ================
Check                                       Before            After
==========================================  ================  ================
top bench, the eleven runs                  185.3 s           171.9 s
top coverage, lines and branches            100%, 100%        100%, 100%
top mutants, all                            30 of 30          30 of 30
top mutants, control                        17 of 20          17 of 20
quadrant bench, the eleven runs             196.3 s           175.6 s
quadrant coverage, lines and branches       100%, 100%        100%, 100%
quadrant mutants, all                       29 of 30          29 of 30
quadrant mutants, control                   20 of 20          20 of 20
==========================================  ================  ================

Every mutant caught before is caught after. Each was reported by the same
run, but for one in the quadrant (23), which the load-run-halt run now
reports before the resets run does. The throughput figure of the workload
run reads 16.0 LUT evaluations per row cycle in both.

The check cannot reach 40 s without dropping a case. Its figure is bounded
by the lane writes that the cases load: 2,424 lanes at 36 fold cycles each
are 87,300 fold cycles, 130 to 141 s at the check's 1.5 to 1.6 ms a fold
cycle, before any case runs. The configuration-pattern run alone loads
1,240 of them, because every select of every row walks all sixteen of its
codes (16 select words for each of the 7 rows, eight lanes each, and the
LUT, switch and top words).
Two ways past the bound were looked at and not taken.

* Loading at a lower fold clock. With ``fclk`` at 5 ns during each image
  load, ``make bench-verilator`` on a scratch copy passed all eleven runs in
  51,798 fold cycles against 112,322, which at the check's rate would be
  about 80 s (the check itself was not run on it). The specification's
  functional mode runs ``fclk`` at 0.833 ns, and the
  register port's acknowledge bound of 32 ``cclk`` cycles (interface
  description, section 2.1) counts a clear at that clock, so the bench would
  run the crossing outside its stated conditions.
* Runs that share a load. The repair, shift and load-run-halt runs each load
  a busy program of their own, as the workload run does. Run after the
  workload in one run, they would save about 12,000 fold cycles (about 20
  s), at the cost of separate runs for separate cases.

Surviving mutants
=================

Mutants 99 and 103 of the top and 7 of the quadrant force one row's bank
clock gate on (the enable term stuck at 1, or the gate's enable pin). The
gate clocks only the row's banks, so the mutated design equals the designed
one at every pin if the banks hold the same values at every edge.
``make prove-bank-gate`` proves this with SymbiYosys (PDR engine, about one
second) on ``lfc_quad_config`` as written and, for each of its seven rows,
one bank bit of each half behind the row's gate as designed and behind a
gate forced on, with the bank data, the fold and load inputs and
``scan_en`` free. The SRAMs are cut out, since their data only feed the
banks, and the data are free inputs. The constraints of legal use are the
reset rule of the integration notes (section 2), at the quadrant's ports,
and a fold reset after every shift, since a shift leaves test data in every
register:

* ``frst_n``, the top's synchronous fold reset, changes on the rising
  ``fclk`` edge and is free while ``scan_en`` is high (the top holds it high
  then);
* every fold reset, the one at power-up included, ends only after 8 edges
  in a row with ``frst_n`` and ``scan_en`` low, and one such reset follows
  every shift before the banks are compared.

Without the second constraint the proof fails at once: a fold reset cut
short, or suspended by ``scan_en`` while a fold was in flight, can end with
a last reset edge that loads a word into the banks and clears ``bank_load``
and the drain term, so no zero load follows, and a forced gate clears the
word one edge later. The bad case (``make bad-bank-gate``, with the second
gate opened only while ``bank_load`` is high) fails the proof as it must.
The sign-off command still counts the three as survivors, since its own
proof gives no answer within its time on a design of this size.

Mutant 106 (the drain term of row 0 of quadrant 2 inverted) changes the
banks: after a halt that row keeps the last fold's LUT and select words for
one cycle, while the designed row loads zeros. It is not proven equal at the
pins. By a reading of the design, the values of that cycle leave quadrant 2
only through its row ends, when the global switch's select word is already
zero, and a zero word routes quadrant 2's ``gs_out`` only into quadrant 0,
whose banks are zero by then, so they reach no pin. No legal use that shows
it was found. A proof needs the top's select pipeline and quadrant 0 in one
model, which was not built.

Reset check
===========

The four-state reset check (``make reset-x``) missed a loader without the
reset of ``rp_ack``. Both reset pins were low from time zero, and the
simulator takes no edge from an initial value, so the asynchronous stages of
the reset synchronizers acted only at the first clock edge and the
synchronous resets stayed unknown for three ``cclk`` edges. The unknown
reset took the else branch, whose inputs were already known, so ``rp_ack``
settled before its reset acted, and the check sampled only from the
tenth edge on.

The reset pins now fall 0.1 ns after the start, the inputs other than
``scan_en`` stay unknown until the resets have acted, and each domain's
outputs are checked from the edge at which the specification clears them
(section 11.1): ``rp_ack`` and ``rp_rdata`` from the third ``cclk`` edge,
the fabric outputs from the fifth ``fclk`` edge. ``rp_ack`` must then stay
low until ``crst_n`` rises, also with a read raised inside a configuration
reset and held until the port answers after it, and CTRL is read after
power-up. The check passes on the frozen RTL, and the loader without the
reset of ``rp_ack`` now fails it (``rp_ack`` unknown from the third edge),
so ``make bad-reset-x-ack`` passes. The bad case without the reset of
STATUS.write_while_running still fails as before.

The method does not see every missing reset. Removing each reset term of
the loader by hand, the check failed on 8 of 18: ``busy``, ``req``,
``rp_ack``, ``folds_shadow``, ``ctrl_shadow``, ``write_while_running``,
``waiting`` and ``fold_reset_event``. It passed on the other 10. For
``rp_rdata``, ``fold_reset_seen`` and ``fold_reset_taken`` the else branch
sets the value from cleared inputs before any output reads it (``rp_rdata``
is unspecified while ``rp_ack`` is low). ``ack_launch``, ``ack``,
``abandoned``, ``running_flag`` and the load strobes reach no pin in a
sequence where no request is in flight at a reset. Four-state simulation
also takes the else branch of an ``if`` on an unknown, so an unknown select
can give a known result. A listing of the registers without a reset,
checked against the exceptions of section 11.1, would see all of these and
was not written.

Not run
=======

The gate-level simulation check, the whole sign-off and the whole of
``make ci`` were not run. ``make bench``, ``make bench-verilator``,
``make reset-x``, ``make bad-reset-x``, ``make bad-reset-x-ack``,
``make prove-bank-gate`` and ``make bad-bank-gate`` pass. The top's run
before the change built its mutant bench while six display lines that
timed the image loads stood in the testbench. They only print, and its
mutant figures equal those of run 025.
