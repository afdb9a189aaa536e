====================================================================
Run 032: reconvergence credit on the fold loop's half-cycle paths
====================================================================

The fold loop's misses (quadrant setup at sign-off, flat timing of the
cluster, the quadrant view's minimum period at the top) are one class. This
record states what the timer does on these paths, read from the flat timing
report of runs 020 and 021 (``make flat-cluster``, mode func, SS,
``build/flat/lfc_cluster/func_SS.rpt``). No design change was made in it.

The worst path runs from a track's high latch to a LUT's low latch in one
tile of row 3 of the NW quadrant copy. It launches on the rising edge of
``fclk`` and is captured on the falling edge (lines of the report):

::

  Startpoint: u_quad_nw/g_row[3]...g_track[26].g_latch.u_hi.u_latch (positive level-sensitive latch)
  Endpoint:   u_quad_nw/g_row[3]...g_lut[3].u_lut_lo.u_latch (negative level-sensitive latch)
                        0.0    0.0   clock fclk (rise edge)
                      562.4  562.4   clock network delay (propagated)
                      379.4  941.8   time given to startpoint
       5   25.6   13.4   18.9 1193.3 v u_quad_nw/rebuffer28672/Y (BUFx12f_ASAP7_75t_SL)
       2    1.4   29.2  104.4 1297.6 v u_quad_nw/_54336_/Y (OA332x1_ASAP7_75t_SL)
                      416.5  416.5   clock fclk (fall edge)
                      522.8  939.3   clock network delay (propagated)
                      -25.0  914.3   clock uncertainty
                        0.0  914.3   clock reconvergence pessimism
                      382.9 1297.2   time borrowed from endpoint
                             -37.4   slack (VIOLATED)

The launch takes the late (1.05) delay of the rising edge through the tree,
562.4 ps, and the capture the early (0.95) delay of the falling edge,
522.8 ps. Both latches stand in one tile, so their clock paths share at
least the whole top tree and the quadrant's tree down to the row; yet the
report gives 0.0 ps of reconvergence credit, so the derates on the shared
tree stay in full. The likely reason is that the shared tree carries a rise
to the launch and a fall to the capture, and the timer credits a common
path only for one transition; no run with another setting of the timer was
made to show it. With 5% early and 5% late on about 540 ps of shared
tree, that costs close to the 40 ps between the two latencies, and the
capturing latch cannot borrow more than its 382.9 ps window, so the miss
grows with the insertion delay. The quadrant alone, with about 260 ps less
tree above it, misses the same path by 6.4 ps in the flow (run 020).

What this leaves to the design: a
shorter trunk to the four quadrant clock pins, less insertion in the
quadrant's tree, and a faster longest stage (the BUFx12f above, driving
25.6 fF to five loads, after which the OA332x1 takes 104.4 ps). None was
tried in this run. Neither the constraints nor the flow set a reconvergence
mode, and the sign-off run's minimum period at the top (-38.3 ps, run 023)
agrees with flat timing within 1 ps.
