====================================================================
Run 024: the skew check counted the top's SRAMs as registers
====================================================================

The skew check read 154.6 ps across the cluster on the final databases of
runs 020 and 021, where flat timing of the same databases read 104.3 ps. The
check now names its earliest and latest register, and on the top's final
DEF the earliest was ``u_top_config.g_sram[2].u_sram.u_macro/clk`` at
456.8 ps. The top's SRAMs are clocked four levels up the tree on purpose
(their read data crosses the die), and the check meant to leave macros out,
but the timer's ``is_macro`` property is false for these SRAMs. The check
now also leaves out every instance whose master is a block in the layout
database.

The check also timed a routed DEF on placement estimates, which read the
top's long clock wires on M4 to M7 slow: on the same final DEF the latest
top register arrived at 675.2 ps on estimates and at 617.3 ps extracted. A routed DEF is now extracted with
the kit's rules, as the sign-off command extracts it; a placed DEF is still
estimated as before.

The table gives the check's figure on the layouts of runs 020 and 021,
rebuilt in run 023.

=====================  ================  ===============  ==============
Layout                 Before            After            Limit
=====================  ================  ===============  ==============
top, final             154.6 ps          107.4 ps         120 ps
top, after the tree    not recorded      113.9 ps         120 ps
quadrant, final        86.2 ps           89.9 ps          60 ps
=====================  ================  ===============  ==============

The quadrant's figure now equals flat timing's (89.9 ps), and still fails,
so its open row stays with the new figure. The cluster's row is removed.
The bad case of the check (one top register moved 300 um, after the tree)
is still caught (699.4 ps latest arrival, with the other 21 layout bad
cases, ``make check-floorplan-cases``). The extracted branch was seen to fail
only on the quadrant's real layout, not on a planted case.
