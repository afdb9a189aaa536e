====================================================================
Run 031: quadrant signal routing from M2 (V0.M1.AUX.3 trial)
====================================================================

The quadrant's one drc rule left open, V0.M1.AUX.3, marks an M1 stub that
the router runs with a via at each end across a cell's M1 pin. The trial
took the router off M1 for signal wires (``signal_layers M2-M5``, M1 left
to pin access) and rebuilt the quadrant of run 020 from its clock tree
stage at four threads, then ran the sign-off command's drc check on the
new GDS (``--only drc``, default seed), which judged 129 of the die's 644
windows.

=============================  ==================  ==================
Figure                         Run 020             Trial
=============================  ==================  ==================
Setup at global route, SS      -210.5 ps           -65.6 ps
Setup after detailed route     -17.3 ps            -163.0 ps
Setup at the final database    -6.4 ps             -158.8 ps
V0.M1.AUX.3 markers            1                   0
Other drc markers              0                   4 (M4.S.2, new)
=============================  ==================  ==================

The stubs are gone from the judged windows, which confirms the cause, but
without M1 the short local wires of the fold loop detour on M2 and M3, and
setup at the final database falls by 152 ps. The router also left four M4
spacing markers (M4.S.2 at about (125.1, 26.9) and (148.9, 25.4) um) that
run 020 did not have. The change was not landed. The thread count differs
from run 020's (four against eight), so the timing figures are not an exact
pair, but the gap is far beyond the run-to-run spread seen so far.

A fix that keeps M1 for short wires and keeps vias off cells' M1 pins was
not tried.
