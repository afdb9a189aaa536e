======================================
Run 003: first whole quadrant sign-off
======================================

The sign-off command ran whole on the quadrant (four jobs) on the layout of
run 002. The layout flow rebuilt the quadrant while this run read it, so the
layout checks read partly the older database; the run is to be repeated on one
settled layout.

The verdict was SIGNOFF FAIL with 23 checks passed. The lines below are taken
from its report.

::

  PASS  rtl          6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  FAIL  slack        hold/func/FF: -0.013696 ns, u_config.sram_we[10] to
                     u_config.g_sram[10].u_sram.u_macro/we_in; 143 of 19728 endpoints
  FAIL  clocks       port_skew/func/SS/fclk: 0.044675 ns (at most 0.04165),
                     u_config.sram_we[1] at 0.3427, mean 0.298
  FAIL  lvs          gds/wires: 4964540 wires, vias or pins of the database are
                     missing from the GDS
  FAIL  drc          the same GDS; ACTIVE.A.1B (37) and ACTIVE.AUX.3 (119) markers
  ERROR record       runs/signoff.csv has no row for lfc_quadrant

Figures: 38,767 synthesized cells, cell area 6,716 um2, die 68,634 um2,
185 mW at the workload (an estimate, since the SRAM view is typical only),
setup slack 0 at SS.

The hold misses are into the SRAM write pins at FF: the flow repaired hold at
the slow corner only when that layout was made, and now loads both corners in
every session. The port skew comes from the SRAM write-enable registers, which
sit on leaves 45 ps after the mean arrival of the port registers. The GDS merge
wrote the cells but not the routed wires and fill, so both deck checks failed
before any rule was read; the merge is being mended. Three mutants survived
(a low latch input inverted in row 5, the row 5 bank clock gate's enable stuck
at 1, and one select candidate of row 6 stuck at 1); each still needs a better
test. The bench runs took 121 s against the 40 s that keeps mutants and gate
simulation quick.
