===================================================
Run 010: quadrant to GDS and its whole sign-off run
===================================================

The quadrant was built from synthesis to GDS by the flow of commit 1ff9fa2 on
the RTL of commit cfbc749 (shared lane assembly, reset copies), eight threads,
in 37 minutes, and the sign-off command then ran every check on it with four
jobs (``signoff run signoff/lfc_quadrant.toml -j 4 --record``). Flat timing,
the own checks and the scan coverage ran on the same database.

The flow's stages gave the figures below (functional setup WNS at SS, hold WNS
at FF).

==========  ==========  ===========  ==========
Stage       Setup       TNS          Hold
==========  ==========  ===========  ==========
placed      -57.9 ps    -189.6 ps    -13.2 ps
clock tree  -1.0 ps     -1.4 ps      0
global      -210.5 ps   -2,206 ps    -0.1 ps
routed      -17.3 ps    -337.0 ps    0
final       -16.8 ps    -321.5 ps    0
==========  ==========  ===========  ==========

The worst paths after routing run from SRAM 8, the third SRAM of row 2, which
stands in channel B, to row 2's switch banks in channel A across the A-B
column pair, and through one fold-loop latch pair of row 3.

The sign-off run took 113 minutes with four jobs, beside other work, and ended
``SIGNOFF FAIL lfc_quadrant (not signed off): 24 passed; failed: slack,
clocks, record; open: drc``. Its figures are recorded in ``runs/signoff.csv``.

=============  ======================================================================
Check          Result
=============  ======================================================================
lvs            pass, 7 of 7 (the GDS's metal and vias traced to the cells' pins)
drc            open: two V0.M1.AUX.3 markers, at (141.07, 43.07) and (91.77, 14.18)
slack          setup -19.9 ps at SS (199 endpoints); hold -8.1 ps at FF and -4.4 ps
               at TT on 16 and 5 fold-loop latch paths of row 3, in both modes
clocks         port skew 49.2 ps against 41.7 ps, 11 of 362 port registers
record         the open item for a missing record was still listed; the run wrote
               the record, and the item is gone
other          lock, size, design, structure, crossings, placement, equiv, rtl,
               bench, coverage, gatesim, mutants, electrical, parasitics, corners,
               constrained, sdc, exceptions, grid, macros, routing, power and ir pass
=============  ======================================================================

::

  fail setup/func/SS: -0.019917 ns (at least 0), u_config.g_sram[8].u_sram.u_macro/rd_out[242]
       to g_row[2].u_row.g_site[3].g_column.u_tile.g_bank.switch_bank[50]$_SDFF_NP0_/D;
       199 of 19745 endpoints miss, by 0.9137 ns in all
  fail hold/func/FF: -0.008135 ns (at least 0), g_row[3].u_row.g_site[0].g_column.u_tile.g_lut[0].u_lut_lo.u_latch/Q
       to g_row[3].u_row.g_site[2].g_column.u_tile.g_track[28].g_latch.u_hi.u_latch/D;
       16 of 19728 endpoints miss, by 0.07069 ns in all

The flow's own extraction and flat timing read those hold paths at +2.6 ps,
so the flow's routed hold margin does not yet cover the sign-off extraction
on the fold-loop latches. Figures: 38,767 synthesized cells, cell area
7,124 um2, die 61,698 um2, wire length 0.77 m, power 185.5 mW at the
workload (an estimate, the SRAM view being typical only).

The own checks on this database:

==============================  ==========================================  ======
Check                           Result                                      Status
==============================  ==========================================  ======
floorplan                       utilization 63.2%, 21 SRAMs facing their    pass
                                channels, pins south, M1 to M5, 4 chains
SLVT share                      30.2% of 53,642 cells, at most 28%          fail
skew (own check)                84.4 ps over 5,954 registers, at most 60    fail
flat timing, func at SS         -16.85 ps, TNS -343.3 ps; skew 90.8 ps      fail
flat timing, hold at FF         +2.64 ps in both modes                      pass
scan coverage                   99.31% fault, 100.00% test coverage         pass
==============================  ==========================================  ======

The skew spreads between the rising-edge arrival at the bank and select
registers and the falling-edge arrival at the switch banks; the tree builder
balances the rising edges, where it reported under 20 ps.

Not run here: the scripted ECO that the setup and hold misses call for.
