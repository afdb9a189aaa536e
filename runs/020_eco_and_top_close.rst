====================================================================
Runs 020 and 021: the ECO stage, and the top closed in the flow
====================================================================

Run 020 built both levels on the frozen RTL (commit 1e95b53) with the ECO
stage between detailed routing and finish (commit dd14dc7): the quadrant from
synthesis to its abstract (identical to run 010 through routing, at the same
thread count), then the top from synthesis on that abstract. Run 021 built
the top again after two mends that run 020 showed (commits e00d724 and
ab805b1). Eight threads each. The first mend changed the clock tree script
that both levels use; the quadrant's clock tree stage, run again with it on
the same placement, gave a byte-identical database.

The quadrant
============

The ECO stage works on the routed database: it extracts each corner into a
SPEF of its own, swaps SLVT cells to LVT where setup keeps 25 ps, moves late
port registers and an SRAM's clock buffer to other nets of their own tree
where that gains and costs no other slack, repairs setup with 5 ps of margin
and hold with 14 ps (sign-off read the fold-loop latch paths about 10 ps
worse than the flow in run 010), and routes the touched nets again.

::

  routed database: setup WNS -17.3 ps, hold WNS 1.9 ps, SLVT 16196 of 53625 cells (30.2%)
  threshold swaps: 1718, then 0 after repair
  clock pins moved: 3 port registers, 1 macros earlier, 4 registers that missed setup later
  after the ECO, on estimates for the changed nets: setup WNS -6.6 ps, hold WNS 3.2 ps, SLVT 14507 of 54015 cells (26.9%)

Clocking SRAM 8 earlier through its own clock buffer (``sram_clkbuf_19``)
took away the worst paths of run 010, from SRAM 8 in channel B to row 2's
switch banks in channel A; repair alone could not, because the SRAM was
clocked about 77 ps after the mean. The stage's route left no violation.

=================================  ================  =================
Figure                             Run 010           Run 020
=================================  ================  =================
flow, final setup at SS            -16.8 ps          -6.4 ps
flat timing, setup at SS           -16.85 ps         -6.40 ps
flat timing, hold at FF            +2.6 ps           +0.5 ps
SLVT share (own check)             30.2%             26.8%
skew over the registers            84.4 ps           86.2 ps
router violations                  0                 0
=================================  ================  =================

The sign-off figures of the quadrant's whole run on this layout are in the
README and ``runs/signoff.csv``.

The top
=======

Run 020 ended at -37.3 ps after the ECO stage (-1.1 ps after routing), and
its sign-off run (stopped once its faults were read) failed equivalence and
crossings on two SRAM clock pins:

::

  fail macros: 2 of 2900 macro inputs differ from the synthesised netlist:
       u_top_config.g_sram[6].u_sram.u_macro/clk, u_top_config.g_sram[0].u_sram.u_macro/clk
  fail unlisted/func: 1040 crossings with no [[crossing]] entry:
       u_top_config.g_sram[0].u_sram.u_macro.rd_out[9] (cclk) to u_top_config.select[9] (fclk) ...

The clock tree step hangs each SRAM's clock pin on its own buffer beside the
nearest leaf, and by distance alone SRAMs 0 and 6 took a leaf of the
configuration clock. Leaves are now kept by the clock port that they carry
through buffers alone (commit e00d724), and the climb up the tree for an
early SRAM clock passes buffers only. The ECO stage at the top had added 434
hold buffers with the quadrant's 14 ps margin, and two clock moves that cost
36 ps once the new wires were extracted; the top now takes its own hold
margin and no setup clock moves (commit ab805b1).

=============  ==========  ============  ==========  ==========
Stage          Setup       TNS           Hold        Router
                                                     violations
=============  ==========  ============  ==========  ==========
020 routed     -1.1 ps     -1.1 ps       0           0
020 final      -37.3 ps    -220.2 ps     0           0
021 global     -112.3 ps   -2,282 ps     0
021 routed     0           0             0           0
021 final      +11.3 ps    0             +10.4 ps    0
=============  ==========  ============  ==========  ==========

Run 021 is the first top to meet setup and hold at its final database with no
router violation left, at 14,908 synthesized and 36,159 placed cells (9.1%
SLVT). The ECO stage moved 8 port registers' clock pins and changed nothing
else. The own check of the east band's clock leaves reads 13.5 ps of latency
shift and 52.9 ps of slew under revision B's load on run 021's final
database (14 BUFx12f leaves), against 15 and 60 ps.

Not run on run 021 in this session: the drc check of the sign-off command
(the longest at a top), the bench, mutant and coverage checks at the top
(the quadrant's whole run covers the same bench on the same RTL), and
revision B.
