===================================================
Run 005: quadrant sign-off of timing, layout, logic
===================================================

The quadrant was rebuilt by the flow of commit 7bc4eb4 (hold repaired with the
slow and fast corners loaded together, SRAM clock buffers beside their leaf
sibling), and the sign-off command ran its timing, layout and logic groups on
it (four jobs). The function group had passed in run 003 and the decks wait
for a whole GDS.

The table below compares the items that run 003 failed.

==========================  ==================  ==================
Item                        Run 003             Run 005
==========================  ==================  ==================
hold/func/FF                -13.7 ps            met (+4.4 ps)
hold/shift/FF               -12.6 ps            met
port_skew/func/SS/fclk      44.7 ps (41.7 max)  met
setup, every mode           met (0)             met (0)
==========================  ==================  ==================

Every other check of the three groups passed: size, structure, equiv,
crossings, rtl, placement, grid, routing, power, ir, parasitics, corners,
electrical, sdc, constrained and exceptions. The three rows that listed the
misses were then removed from the open items, since the command fails a row
under which nothing fails. Figures: cell area 6,824 um2, wire length 0.75 m,
power 184.8 mW at the workload (an estimate, the SRAM view being typical
only).

Not run here: the function group (passed in run 003), drc and lvs (the GDS
merge is still being mended), and record.
