=====================================================
Run 009: top level on the square die, to global route
=====================================================

The top was taken to global route five times on the reshaped die of
584.0 x 542.2 um, on the abstract of the quadrant's first reshaped layout
(run 008), with six threads. Each run was judged by the functional setup WNS
at SS and by the endpoints that failed, grouped by start and end register.

===================================================  ==========  ==========  ============  ===============
Layout                                               Placed      Clock tree  Global route  TNS at global
                                                                                           route
===================================================  ==========  ==========  ============  ===============
first run on the square die                          -125.0 ps   -192.3 ps   -464.8 ps     -132.5 ns
pins at the arms' ends, no buffer under BUFx4,       -79.4 ps    -222.1 ps   -291.8 ps     -44.3 ns
nets bounded at 150 um, SRAM clocks 4 levels up
neighbour and loader registers at the crossing       n/a         -52.7 ps    -503.9 ps     -137.3 ns
(undone)
fold reset copies in the RTL (commit cfbc749)        n/a         -157.7 ps   -357.8 ps     -59.8 ns
no buffer under BUFx8                                -43.3 ps    -113.1 ps   -285.8 ps     -66.3 ns
===================================================  ==========  ==========  ============  ===============

In the first run the worst path went from a west neighbour pin register at the
south end of the west edge to the east neighbour's switch register, 728 um
away, through 16 BUFx2 repeaters at about 65 ps each:

::

  725.7   u_nbw_port.to_switch[101]$_DFF_P_/CLK
  1918.9  u_global_switch.nbe_out[101]$_DFF_P_/D
          -464.8 slack (VIOLATED)

The failing endpoints of that run fell into these groups:

==========================================================  =========  ==========
Start to end                                                Endpoints  Worst
==========================================================  =========  ==========
fold reset synchronizer to the select registers             341        -158.1 ps
top SRAM read data to the select registers                  297        -248.7 ps
west neighbour pin registers to the east switch registers   86         -464.8 ps
arm reset copy to the switch registers                      131        -298.5 ps
quadrant gs_out to the switch registers                     163        -283.7 ps
loader and sequencer to the quadrants' seq_ and ld_ pins    120        -319.8 ps
==========================================================  =========  ==========

The fixes in the order of the table:

* The link pins now stand within 160 um of the vertical arm's north end and
  the neighbour pins within 80 um of the horizontal arm's ends, so no pin
  adds a detour along an edge to a path that crosses the die.
* Repair leaves out the buffers weaker than BUFx8 and bounds every net at
  150 um. BUFx2 to BUFx5 took about 100 ps a stage of 150 um; a BUFx8 or
  BUFx12f takes about 50.
* The top SRAMs' clock buffers hang four levels up the register tree, so the
  SRAMs launch their read data about 150 ps early. They had been clocked
  72 ps after the select registers that they feed.
* Placing the neighbour switch registers and the loader's output registers at
  the arms' crossing crowded it to 250% of what detailed routing can fill and
  made every group worse. That change was undone.
* The single registers that drove hundreds of far loads are copied in the
  RTL (commit cfbc749), each copy equal to the register it replaces at every
  edge. The reset groups then left the failing list.

After the last run 832 endpoints fail, in four groups: the top SRAM reads into
the select registers (-214 ps), the neighbour tracks across the die
(-286 ps), the quadrants' gs_out into the switch registers (-249 ps) and the
loader's and sequencer's registers into the quadrants' pins (-230 ps). The
repeater stages that remain slow carry 100 to 200 ps each on 10 to 45 fF,
where global route takes the nets round the crowded crossing of the arms
(7.4% of the die is above what detailed routing can fill, up to 151%).
The top's registers are clocked at 760 to 800 ps, against about 700 ps for
the quadrant's registers (350 ps at the quadrant's clock pin and 345 ps of
the quadrant's own tree), which costs the paths into the quadrants about
80 ps more.

These misses are single-cycle paths across half the die or more, and the
layout fixes above have taken them as far as they go. What remains needs the
design to change: the quadrant's control and row pins at the corner nearest
the crossing, a shorter quadrant share of the interface budget, or one more
cycle of address lead for the top SRAMs (four, the specification's limit).
None of these was made in this run.
