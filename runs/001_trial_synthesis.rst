=======================================
Run 001: trial synthesis and tile rows
=======================================

The quadrant RTL was synthesized alone at SS with LVT cells, a clock-only
constraint file and eight threads, once with six tile rows (the plan's value)
and once with seven, to set the sizing parameter R against the estimate of
60,000 cells a quadrant.

The table below gives the mapped netlist of each run.

=========  ======  ====================  ===================  ===  ====
Tile rows  Cells   Flops (rise+fall)     Latches (hi+lo)      ICG  SRAM
=========  ======  ====================  ===================  ===  ====
6          32,097  5,083 (3,675+1,408)   1,976 (976+1,000)    6    18
7          37,770  5,897 (4,233+1,664)   2,332 (1,152+1,180)  7    21
=========  ======  ====================  ===================  ===  ====

Both counts lie well under the estimate, because the 16:1 selects and LUTs
map to a few wide multiplexer cells. Seven rows come nearest, so R was set to
7 in the fabric package. The quadrant now holds 21 configuration SRAMs and the
cluster 92. Seven rows give 128R + 1,280 = 2,176 select bits for the global
switch at three bits a chip-link output, more than the 2,048 that the eight top
SRAMs deliver, so the chip-link outputs take two-bit codes (quadrant tracks
only) at R = 7.

Synthesis drops the switch-box bank bits of the outward tracks of the outer
rows, which nothing reads. The timing estimate of synthesis met 833 ps with no
margin. Scan, the clock tree and hold repair are still to add cells, so the
placed count will be higher.

Not checked in this run: timing with real constraints, scan, and any layout.
