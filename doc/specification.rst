==========================================
TARBES-LFC fold-multiplexed fabric cluster
==========================================

The cluster ``lfc_cluster`` is a time-multiplexed lookup-table fabric in ASAP7.
A user cycle runs as up to 64 folds, one fold per cycle of the fold clock ``fclk``
(0.833 ns, 1.2 GHz at SS, 0.63 V, 100 C).
In every fold each tile evaluates four 4-input LUTs with the configuration that its SRAMs delivered for that fold,
and latches carry the results into the next fold.
Four identical hardened quadrants (``lfc_quadrant``) hold the tiles.
The top holds the global switch, the chip link, the neighbour-cluster tracks, eight configuration SRAMs of its own,
the fold sequencer and the loader with its register port on the configuration clock ``cclk``
(5.0 ns, asynchronous to ``fclk``).

The ports and registers are specified bit by bit in the interface description.


1 Function
==========

1.1 Sizing parameter
--------------------

The number of tile rows per quadrant, R, is the package constant ``lfc_pkg::ROWS``.
Every width in this document follows from it, and values from 4 to 7 are accepted.
R is 7, set by the trial synthesis of the quadrant (run record "Run 001: trial synthesis and tile rows"),
which mapped 32,097 cells at R = 6 and 37,770 at R = 7, so seven rows come nearest the estimate of 60,000
cells.
Figures given for R = 7 are marked as such.
The quadrant takes no parameter from its parent, so every size inside it comes from the package.

1.2 Organisation
----------------

Quadrant q has the index 0 (NW, ``u_quad_nw``), 1 (NE, ``u_quad_ne``), 2 (SW, ``u_quad_sw``) or 3 (SE, ``u_quad_se``),
and this numbering holds everywhere.
A quadrant holds R rows.
A row holds four logical tiles on five physical sites, where site 4 is the spare.
Rows are numbered 0 (north edge of the fabric) to R-1.
Each row is fed by three configuration SRAMs, so a quadrant holds 3R SRAMs (21 at R = 7).

Every fold, each row evaluates 16 LUTs, so the cluster evaluates 64R LUTs per fold cycle while running.
The sustained workload must measure 16 LUT evaluations per row per fold cycle, counted from the first cycle
in which fold 0 is evaluated.

1.3 Modes
---------

The modes are listed below.

========  ==========================  ==========================  ==========
Mode      ``fclk``                    ``cclk``                    ``scan_en``
========  ==========================  ==========================  ==========
func      0.833 ns                    5.0 ns, asynchronous        0
shift     10 ns                       10 ns                       1
========  ==========================  ==========================  ==========


2 Tile
======

2.1 Tracks
----------

A tile has 8 lanes on each of its four sides, in each direction.
Sides are numbered N = 0, E = 1, S = 2, W = 3, and track t = 8 * side + lane (0 to 31).
An outgoing track on side s enters the neighbour on that side at its side (s + 2) mod 4, in the same lane.

2.2 Configuration word
----------------------

A tile takes 192 configuration bits per fold.
Their layout is given below.

=============  ==================  =============================================================
Bits           Field               Meaning
=============  ==================  =============================================================
[63:0]         LUT contents        LUT j (0 to 3) is ``cfg[16j +: 16]``.
                                   Its output is ``cfg[16j + {i3, i2, i1, i0}]``,
                                   where i_n is the value of select 4j + n.
[127:64]       Input selects       Select m = 4j + i drives input i of LUT j.
                                   Its code c is ``cfg[64 + 4m +: 4]``.
                                   It reads the high latch of incoming track 2c + (m mod 2).
[191:128]      Switch box          Outgoing track o = 8s + l has the code k = ``cfg[128 + 2o +: 2]``.
=============  ==================  =============================================================

Note that an even select reaches the 16 even tracks and an odd select the 16 odd tracks.

2.3 Switch box
--------------

The switch box is Wilton-style.
Straight paths keep their lane and the turns twist the lane by one, as in the following map for outgoing
track o on side s, lane l.

=====  =================================================================
Code   Source of outgoing track o
=====  =================================================================
0      low latch of LUT (l mod 4)
1      low latch of incoming track on side (s + 1) mod 4, lane (l - 1) mod 8
2      low latch of incoming track on side (s + 2) mod 4, lane l
3      low latch of incoming track on side (s + 3) mod 4, lane (l + 1) mod 8
=====  =================================================================

Code 0 is also the code of an all-zero word, so a zeroed switch box drives LUT outputs, which are 0 when the
LUT contents are 0.

2.4 Fold latches
----------------

The fold loop uses transparent latches of both phases, instantiated through wrappers and never inferred:

* ``lfc_latch_hi`` (DHLx1, transparent while ``fclk`` is high) on each of the 32 incoming tracks (hi[t]);
* ``lfc_latch_lo`` (DLLx1, transparent while ``fclk`` is low) behind each high latch (lo[t]);
* ``lfc_latch_lo`` on each of the four LUT outputs (lut_lo[j]).

Input selects read only hi[], and the switch box reads only lo[] and lut_lo[].
Every path therefore crosses a latch of the other phase, and no configuration forms a transparent loop.
Every site, the spare included, holds 68 latches.
In row 0 the north tracks, and in row R - 1 the south tracks, are constant 0 and have no latches, so a site
there holds 52.

2.5 Configuration bank
----------------------

Sites 0 to 3 of a row each hold a bank of 192 scan flip-flops, clocked by the row's gated clock.
The spare site has no bank.
LUT and select bits (``cfg[127:0]``) are held in rising-edge flip-flops and switch-box bits (``cfg[191:128]``)
in falling-edge flip-flops.
A bank loads ``bank_load ? sram_bits : 0``, so it holds zeros whenever no fold is in flight.


3 Rows, repair and realignment
==============================

3.1 Repair setting
------------------

Each row has a 3-bit fuse setting v.
A value from 0 to 3 names the bad site b = v, and a value from 4 to 7 means no repair.
With repair, site p serves logical column p for p < b and logical column p - 1 for p > b, and site b is bypassed.
Without repair, logical columns 0 to 3 are sites 0 to 3 and the spare is unused.
Repair is invisible at the ports: for a given configuration every fuse setting gives the same behaviour at
every port of the cluster.

3.2 Configuration shift
-----------------------

Site p takes bank p if repair is off or p < b, and bank p - 1 otherwise, through a 2:1 mux at the bank outputs.
The spare always takes bank 3.

3.3 East-west tracks and row ends
---------------------------------

Site p takes its west inputs from the east outputs of site p - 1, or of site p - 2 over the bypass wires
when site p - 1 is the bad site.
The west inputs of logical column 0 come from the west ``gs_in`` register of the row.
Logical column 3 (site 3 without repair, site 4 with) connects to the east row end.

Each of the 16 outgoing end tracks (8 west from logical column 0, 8 east from logical column 3) ends in a
row-end high latch beside the end tile, which the rising-edge ``gs_out`` register samples.
The rising-edge ``gs_in`` register beside the row end drives the end tile's incoming track.
The row-end tracks of row r occupy the following bits of ``gs_in`` and ``gs_out``.

===============  ========================
Bits             Track
===============  ========================
[16r + l]        west end, lane l (0 to 7)
[16r + 8 + l]    east end, lane l (0 to 7)
===============  ========================

3.4 North-south links and realignment
-------------------------------------

Logical column l of row r drives its south outputs into the north inputs of logical column l of row r + 1,
and row r + 1 drives its north outputs back into the south inputs of row r.
Because the two rows can have different repair settings, the receiving site selects the track from site
p - 1, p or p + 1 of the other row (a 3:1 mux per track), set from both rows' fuse settings.
The north inputs of row 0 and the south inputs of row R - 1 are tied to 0, and their outward tracks are unused.

3.5 Row clock gate
------------------

Each row's banks are clocked through one ``lfc_clock_gate`` (ICGx1).
The gate is enabled whenever the banks must load, that is while folds are in flight and in the cycles that
load zeros after them, and it is forced on while the fold reset is active and while ``scan_en`` is high.


4 Fold semantics
================

4.1 Fold function
-----------------

While running, the tiles apply one fold per cycle.
For one tile, let H_k[t] be the high-latch value of incoming track t during fold k, and L_k[j] the output of
LUT j.
The reference model implements exactly the following rules.

* L_k[j] = LUT_k[j](H_k[sel 4j+3], H_k[sel 4j+2], H_k[sel 4j+1], H_k[sel 4j]), with fold k's LUT and select words.
* The outgoing value of track o = 8s + l after fold k is O_k[o] = L_k[l mod 4] if code_(k+1)(o) = 0,
  and H_k of the source track of section 2.3 otherwise.
  The switch-box word is that of fold k + 1, because the switch-box bank loads on the falling edge inside the
  cycle of fold k.
* H_(k+1) of an incoming track is the neighbour's O_k (through bypass and realignment), the row's ``gs_in``
  register at a row end, or 0 at the north and south edges of the fabric.

Values therefore move one hop per fold, and a value can circulate through switch boxes without using a LUT.

4.2 Latencies
-------------

The latencies in folds are listed below.
"Cycle of fold k" is the fold cycle in which the tiles apply fold k.

====================================================  ===========================================
Path                                                  Timing
====================================================  ===========================================
Tile to neighbouring tile                             1 fold
End tile LUT result in fold k to row-end high latch   cycle of fold k + 1
Row-end high latch to ``gs_out`` register output      valid in the cycle of fold k + 2
``gs_out`` to global-switch register                  valid in the cycle of fold k + 3, using the
                                                      global-switch word of fold k + 2
Global-switch register to ``link_out``, ``nbw_out``,  pin register valid in the cycle of fold k + 4
``nbe_out``
Global-switch register to a quadrant ``gs_in``        valid in the cycle of fold k + 4, used by the
register                                              end tile's LUTs in fold k + 4
Input pin sampled at the edge ending cycle c          pin register valid in cycle c + 1
Input pin register to global-switch register          valid in c + 2, using the word of the fold
                                                      of cycle c + 1
Input to ``gs_in`` register                           valid in c + 3, used by the end tile's LUTs
                                                      in the fold of cycle c + 3
Input pin to output pin register                      valid in cycle c + 3 (``link_out`` only with
                                                      3-bit codes, section 7.2)
====================================================  ===========================================

A LUT result therefore reaches an end tile of another quadrant four folds after the fold that computed it,
and an output pin in the fourth cycle after that fold.

4.3 Zero state
--------------

While the fabric is halted, and while the fold reset is active, every bank holds zeros (LUT contents 0,
switch code 0), and so does the select pipeline of the global switch.
Let n be the cycle in which the sequencer held the last issued fold.
The output pins (``link_out``, ``nbw_out``, ``nbe_out``) hold 0 from cycle n + 9, and every fold latch,
row-end latch and register of the fabric and the global switch holds 0 from cycle n + 10, whatever the inputs
do.
Note that a zero select code is not a constant: code 0 routes another quadrant's ``gs_out``, which is why the
outputs take 9 cycles to clear.
A run therefore always starts from the zero state, and the outputs stay 0 until the results of fold 0
reach them.


5 Fold pipeline
===============

The fold address leads its configuration by four cycles, the limit.
The sequencer and the loader stand at the foot of the vertical arm, a long hop from the quadrants' control
pins, so the address and the load lanes pass through one feed register stage (``lfc_fold_feed``) beside each
quadrant's control pins and beside the top SRAMs, and that hop has a cycle of its own.
The pipeline is given below for the cycle n in which the sequencer's output register holds fold k.

======  ================================================================================
Cycle   Action
======  ================================================================================
n       Sequencer register holds ``seq_valid`` = 1, ``seq_fold`` = k.
n+1     Feed registers hold k, driving the quadrant ports and the top configuration.
n+2     Quadrant address register (driving the SRAM ``addr_in`` and ``ce_in``) and the top SRAMs'
        address register hold k.
n+3     SRAMs are read at the edge starting n+3 and ``bank_load`` is valid.
        Switch-box banks load on the falling edge inside n+3.
        The global-switch select pipeline register beside each top SRAM loads at the end of n+3.
n+4     LUT and select banks hold fold k (loaded at the edge starting n+4).
        The tiles apply fold k, and the global-switch registers load with fold k's selects at the
        end of n+4.
======  ================================================================================


6 Fold loop timing
==================

6.1 Two legs
------------

The fold loop runs from a high latch through an input select, a LUT, a low latch, one switch-box hop and the
bypass or realignment mux to the next high latch, in one fold cycle by definition.
Pipelining cannot relieve it, so it is split into two legs that each get a full cycle and borrow across each
other.

* The LUT leg runs from the rising edge (LUT and select banks launch, high latches open) to the closing of
  the LUT's low latch at the next rising edge.
* The hop leg runs from the falling edge (switch-box bank launches, low latches open) to the closing of the
  neighbour's high latch at the next falling edge.

The falling edge both opens the low latches and closes the high latches.
The skew between neighbouring tiles' latches, and across a north-south link, must stay within 25 ps, so each
row sits on one leaf group of the clock tree.
Hold is fixed at FF with delay cells, which are counted in the hop leg.

6.2 Budgets
-----------

The budgets are at SS, 0.63 V, 100 C, with 25 ps setup uncertainty, 5% derate on cells and wires and 22 ps of
latch setup.
Cell figures are the planning estimates (bank clock-to-output 112 ps, repair mux 53 ps, switch box 75 ps,
bypass or realignment mux 53 ps, 20 ps of wire for a neighbour hop).
The derivation is given below, and the bounds are the specification's.

===================  =========================================================  ========
Budget               Derivation                                                 Bound
===================  =========================================================  ========
Hop leg              (833 - 25 uncertainty - 25 latch skew - 22 setup) / 1.05,  725 ps
                     for bank, repair mux, switch box, bypass or realignment
                     mux, wire and hold delay cells
LUT leg              same as the hop leg, for bank, repair mux, high latch,     725 ps
                     16:1 select and 16:1 LUT
Whole loop           (833 - 25) / 1.05, latch to latch over both legs: high     770 ps
                     latch, select, LUT, low latch, switch box, bypass or
                     realignment mux and wire
SRAM to rising bank  833 - 25 - 22 setup - 264 read (240 ps with 10% derate),   522 ps
                     for 40 um of wire and the load gate
SRAM to falling      417 - 25 - 22 - 264, same items                            106 ps
bank
===================  =========================================================  ========

In the hop leg the planned cells take 293 ps (bank 112, repair mux 53, switch box 75, bypass or realignment
mux 53), which leaves 432 ps for wire and hold delay cells.
In the LUT leg the bank and repair mux take 165 ps, which leaves 560 ps for the high latch, the select and the
LUT.
Over the whole loop a neighbour hop (switch box, mux and 20 ps of wire) takes 148 ps, which leaves 622 ps for
both latches, the select and the LUT.
At FF the shortest hop is about 70 ps and fails hold above 55 ps of skew, so the 25 ps latch skew leaves about
30 ps of hold margin before any delay cell.

The SRAM figures rest on an abstract, typical-only model of ``fakeram7_64x256`` and are estimates, which is
why its read time carries 10% derate instead of 5%.
Loop cells are LVT, and SLVT is used only where a leg needs it (at most 28% of all cells).
Every bank lies within 40 um of its SRAM's pins.

6.3 Top hops
------------

Every long hop of the top has a register at each end and one cycle to itself.
Its bound is (833 - 25 uncertainty - 120 cluster skew) / 1.05 = 655 ps, from clock to setup.
The estimates below take about 12 ohm and 0.15 to 0.18 fF a um of M6 or M7 wire, 65 ps for 240 um of it
unbuffered, and a repeater stage in an arm at about 65 ps.

=============================  ===========  =============================================================  ========
Hop                            Length       Estimate                                                       Total
=============================  ===========  =============================================================  ========
Select register (south band)   up to        clock-to-output 112, repeater 35, 240 um of M7 70, two arm     444 ps
to global-switch register      520 um       stages 130, 4:1 multiplexer 75, setup 22
Sequencer or loader to fold    up to        clock-to-output 112, fanout of five, about 400 um of wire      about
feed register                  420 um       with two repeaters, setup 22                                   550 ps
Fold feed register to          under 30 um  within the 333 ps that the quadrant's input budget leaves
quadrant pin                                outside                                                        short
=============================  ===========  =============================================================  ========

Top SRAMs 0, 1 and 2 hold the fields of quadrants on both sides of the vertical arm, so their select hops run
up to 280 um along the arm after the 240 um from the south band.
The feed stage was added after the sequencer's direct hop to the quadrants' pins missed by 483 ps at sign-off
(run 011).
The feed register's own hop into the quadrant is short, so its hold at FF meets the skew between the top's
and the quadrant's registers, up to 120 ps, with delay cells beside the feed in the arm.


7 Global switch
===============

7.1 Function
------------

``lfc_global_switch`` connects the quadrants' row ends with each other, with the chip link and with the
neighbour tracks.
Every destination is a register (global-switch register) in the horizontal arm of the spine.
The ``gs_in`` port of quadrant q is driven by its global-switch registers directly.
``link_out``, ``nbw_out`` and ``nbe_out`` pass through one more pin register in their ports (``lfc_pin_port``),
and every input pin is registered before it reaches the switch.

7.2 Select word
---------------

The select word S[2047:0] of a fold is {top SRAM 7, ..., top SRAM 0} at that fold's word, so top SRAM g holds
S[256g +: 256].
Its fields are listed below from the low end.
LINK_CODE_BITS is 3 if 128R + 1280 <= 2048 and 2 otherwise (3 for R = 4 to 6, 2 at R = 7).

=========================  ==============================================  ==========================================
Destination                Field                                           Codes
=========================  ==============================================  ==========================================
``gs_in`` of quadrant q,   S[2(16Rq + i) +: 2]                             0: ``gs_out`` of quadrant q^2, index i
index i (0 to 16R-1)                                                       (across the horizontal arm)
                                                                           1: ``gs_out`` of quadrant q^1, index i
                                                                           (across the vertical arm)
                                                                           2: ``link_in[(16Rq + i) mod 256]``
                                                                           3: for q = 0, 2 ``nbw_in[x]``, for
                                                                           q = 1, 3 ``nbe_in[x]``, where
                                                                           x = (16R(q>>1) + i) mod 128
``link_out[j]``            S[128R + LINK_CODE_BITS*j +: LINK_CODE_BITS]    0 to 3: ``gs_out`` of quadrant 0 to 3,
(j 0 to 255)                                                               index j mod 16R
                                                                           4: ``link_in[j]``
                                                                           5: ``nbw_in[j mod 128]``
                                                                           6: ``nbe_in[j mod 128]``
                                                                           7: constant 0
                                                                           (4 to 7 exist only with 3-bit codes)
``nbw_out[j]``             S[128R + 256*LINK_CODE_BITS + 2j +: 2]          0: ``gs_out`` of quadrant 0, index
(j 0 to 127)                                                               j mod 16R
                                                                           1: quadrant 2, index j mod 16R
                                                                           2: ``link_in[j]``
                                                                           3: ``nbe_in[j]``
``nbe_out[j]``             S[128R + 256*LINK_CODE_BITS + 256 + 2j +: 2]    0: ``gs_out`` of quadrant 1, index
(j 0 to 127)                                                               j mod 16R
                                                                           1: quadrant 3, index j mod 16R
                                                                           2: ``link_in[128 + j]``
                                                                           3: ``nbw_in[j]``
=========================  ==============================================  ==========================================

The bits from 128R + 256 * LINK_CODE_BITS + 512 up are unused.
At R = 7 the fields take 896 + 512 + 256 + 256 = 1,920 bits, so the upper 128 bits of top SRAM 7 are unused,
and the top configuration registers only the 1,920 bits in use.
At R = 6 the fields fill S exactly (768 + 768 + 256 + 256 bits).
With 2-bit codes (R = 7) codes 0 to 3 of ``link_out`` are the four quadrants, so ``link_out`` selects only
quadrant tracks, and an input pin reaches it only through a quadrant.
Inputs still reach ``nbw_out`` and ``nbe_out`` directly.


8 Chip link and neighbour tracks
================================

The chip link carries 256 tracks each way on the north edge, and the neighbour tracks 128 each way on the west
(``nbw_``) and east (``nbe_``) edges, all on ``fclk``.
Each pin has its own register in the I/O band beside it.
The latencies in folds are those of section 4.2, so a value crosses from ``link_in`` to a tile's LUT in three
cycles and from a LUT to ``link_out`` in four.
The port budgets are given below.
They count from the mean clock arrival at the port registers, so the clock tree's insertion delay cancels.
What binds is the spread of the port registers' clock arrivals, which must stay within 30 ps of their mean
(the sign-off rule for ASAP7), and the register-to-pin or pin-to-register delay.

=============  ====  ======================  ============  ====================================
Interface      Edge  External budget         Internal      Derivation
                                             delay bound
=============  ====  ======================  ============  ====================================
Chip link      N     333 ps (40%)            452 ps        (833 - 333 - 25) / 1.05
Neighbours     W, E  290 ps (35%)            493 ps        (833 - 290 - 25) / 1.05
Fold sync      S     375 ps (input)          412 ps        (833 - 375 - 25) / 1.05, to setup
Register port  S     2.5 ns                  2,357 ps      (5000 - 2500 - 25) / 1.05
=============  ====  ======================  ============  ====================================


9 Fold sequencer and fold sync
==============================

``lfc_fold_sequencer`` issues folds 0, 1, ..., F-1, 0, ... one per cycle while running, with F = FOLDS + 1
(1 to 64).
``fsync_in`` is registered at its pin.

* Without ``sync_enable``, ``fsync_in`` is ignored and a run starts at once with fold 0.
* With ``sync_enable``, a run that starts is armed and issues nothing until ``fsync_in`` is seen high.
  Whenever the registered ``fsync_in`` is high while armed or running, the next issued fold is 0.

If ``fsync_in`` is high at rising edge E, the sequencer register holds fold 0 in the cycle starting at edge
E+1, and the tiles apply fold 0 in the cycle starting at edge E+5 (fold j at E+5+j while no further sync
arrives).
While the registered ``fsync_in`` stays high, fold 0 is issued in every cycle.
A sync in the middle of a user cycle cuts it short: the folds already issued complete, the next issued fold
is 0, and no latch is cleared.


10 Loader and configuration
===========================

10.1 Register port
------------------

``lfc_loader`` serves a request and acknowledge port on ``cclk`` with a 16-bit address and 32-bit data.
The address holds an SRAM index (7 bits), the word (6 bits, the fold) and the 32-bit lane (3 bits).
Indices select one SRAM of one quadrant, one SRAM of all four quadrants (broadcast), one top SRAM, or the
control and status registers.
The address map, the registers and the protocol are given in the interface description.
Configuration is not read back.

10.2 Crossing
-------------

Writes to SRAM space, CTRL and FOLDS cross into the fold domain by a four-phase handshake.
The request level is synchronized into ``fclk`` by ``lfc_sync``, the data stays in ``cclk`` registers without
reset, and the acknowledge level is synchronized back.
The fold side returns an error flag with its acknowledge, and ``rp_ack`` follows the fold side's acknowledge.
The ``crst_n`` pin also reaches the fold domain through an ``lfc_sync``, and while the configuration reset is
active the fold side acts on no signal from the ``cclk`` side.
The crossing data paths are bounded by ``set_max_delay`` of at most 0.8 ns with the reason written beside it.
SRAMs are written only while the fabric is halted and are always clocked by ``fclk``, so no clock mux stands
in front of them.

10.3 Lane assembly
------------------

A 256-bit SRAM word is written as eight 32-bit lanes (lane n = bits [32n +: 32]).
Each quadrant, and the top configuration, assembles lanes under one tag (SRAM, word).

* Lane 0 always restarts the assembly with its own tag.
* Lane n > 0 is accepted only if its tag equals the assembly's tag and lanes 0 to n-1 are held since the
  last restart. A held lane sent again (a request repeated across a configuration reset) overwrites itself.
* Any other lane is dropped and clears the assembly.
* Lane 7, when accepted, writes the word into the SRAM and clears the assembly.
* The fold reset and every clear step clear the assembly.

Dropped lanes are acknowledged without an error flag.

10.4 Run, halt and clear
------------------------

The fabric is halted after reset.
Writing CTRL with run = 1 while halted starts a run (armed first if ``sync_enable`` is set).
Without ``sync_enable`` the sequencer issues fold 0 in the cycle after the fold side takes the write.
Writing run = 0 while running halts it.
The sequencer stops issuing, the pipeline drains, and the banks load zeros.
With n the cycle of the last issued fold, the fold side raises its acknowledge at the edge ending cycle n + 9,
when the outputs hold the zero state of section 4.3.

Writing clear = 1 while halted zeroes every configuration SRAM of the cluster, words 0 to 63, in 64 one-cycle
clear steps (``ld_valid`` with ``ld_clear`` to every quadrant and to the top configuration).
The fold side raises its acknowledge 65 ``fclk`` edges after the edge that starts the clear.
The run bit of that write is ignored and its ``sync_enable`` applied, so the fabric stays halted.

The fold side takes no other command until a halt has drained or a clear has ended, so writes meet only the
halted, armed and running states.
SRAM lane writes, FOLDS writes and clear requests made while armed or running are acknowledged, discarded, and
set the sticky error bit STATUS.write_while_running.


11 Resets
=========

11.1 Reset structure
--------------------

Each reset pin (``frst_n``, ``crst_n``) drives ``lfc_reset_sync``, two DFFASRHQNx1 flops with asynchronous
assertion and synchronous release.
With the write-lock flops of section 12.1, they are the only asynchronous-reset flops in the design, and they
sit outside the scan chains.
Two ordinary scan flops follow them, and their output is the domain's synchronous reset, so assertion and
release both reach the logic on a clock edge as timed paths.
``scan_en`` holds the synchronous resets inactive.
Every other register clears synchronously while its domain's reset is active.
The exceptions take no reset: registers that drive SRAM pins or hold crossing data, the ``lfc_sync``
synchronizers, the fold domain's two fold reset event lines and their pending flag, the input pin registers
of the chip link and neighbour tracks, the ``fuse_repair`` registers, and the fold feed registers
(``lfc_fold_feed``).
The event lines take defined values within the power-up, while both resets are asserted,
because the fold side reads the returned ``cclk`` levels only while the synchronized ``crst_n`` is high.
The fold side's acknowledge clears only when the synchronized ``crst_n`` or the request is low, and
STATUS.fold_reset_seen follows the fold domain's held reset events during the configuration reset.
A feed register copies a sequencer or loader register, so its valid bits are 0 from the 4th edge, and its
data bits, like their sources, are used only with ``ld_valid``.
The banks clear because the row clock gates are forced on during the fold reset while ``bank_load`` is 0.
The quadrant's ``frst_n`` port carries the top's synchronous fold reset and is registered once more inside the
quadrant before it fans out.

Both clocks must run during reset, and each reset pin must be held low for at least 8 cycles of its own
domain's clock.
The domain's registers are cleared from the third rising edge after the pin falls.
They run normally from the fifth rising edge after the pin rises, or the sixth if the first edge comes too
close to the rise.
Registers that take the fold reset through further reset registers follow one edge later for each, as listed
below.

=====================================================  ================================  ==============
Registers                                              Further reset registers           Cleared from
=====================================================  ================================  ==============
Other registers of the top, the select registers       none                              3rd edge
beside the top SRAMs included
Quadrant registers                                     one, inside the quadrant          4th edge
Global-switch registers                                one, in the horizontal arm        4th edge
Output pin registers (``link_out``, ``nbw_out``,       two, in the arm and in the port   5th edge
``nbe_out``)
=====================================================  ================================  ==============

11.2 Fold reset alone
---------------------

A fold reset (``frst_n`` low, ``crst_n`` high) does the following.

* The sequencer is halted, with run = 0, sync disabled and a fold count of 64 (FOLDS = 63).
* The banks are zeroed, and the output pins hold 0 from the fifth ``fclk`` edge after ``frst_n`` falls, well
  within the 8 cycles of the reset.
* Lane assemblies are cleared.
* The global-switch registers and the ``fsync_in`` register are held at 0, so ``link_in``, ``nbw_in``,
  ``nbe_in`` and ``fsync_in`` have no effect.
* The fold side's acknowledge, once raised, survives the reset and clears only when the request falls, so a
  crossing write acknowledged before the reset is complete and is not performed again.
  A crossing write not yet acknowledged when the reset comes (still in the fold feed stage, or a halt or a
  clear waiting for the drain) is performed when the reset ends, in the reset state, and acknowledged once.
  The ``cclk`` side completes on the acknowledge alone, so every crossing write gives one ``rp_ack``, and a
  write performed a second time does no harm (interface description, section 3.3).
* STATUS.fold_reset_seen (sticky, ``cclk`` domain) is set.
  The fold domain holds the reset event until the ``cclk`` side has recorded it, so the bit reads 1 after
  power-up whichever reset ends first.

The ``cclk`` side keeps its CTRL and FOLDS shadows.
After a fold reset software reads STATUS, writes CTRL with run = 0, rewrites FOLDS and the words that were in
flight, and then writes CTRL.
The halt comes first because a start still in flight is performed after the reset, and a running fabric
would discard the rewrites.

11.3 Configuration reset alone
------------------------------

A configuration reset (``crst_n`` low, ``frst_n`` high) does the following.

* The register port goes idle and ``rp_ack`` stays low.
* The CTRL and FOLDS shadows return to their reset values and the sticky STATUS bits clear, except that
  ``fold_reset_seen`` stays set by a fold reset event that the fold domain still holds.
* The fold side takes no command while the synchronized ``crst_n`` is low.
* The fabric keeps running, because the run state lives in the fold domain, and a STATUS read taken as
  soon as the reset ends shows it.
* A halt or clear in progress is finished by the fold side without an acknowledge.
* A request held across the reset is taken after the reset ends.
  A crossing write taken then waits for a halt or clear in progress to end.


12 Scan and test
================

12.1 Scan chains
----------------

Every flip-flop except the four reset-synchronizer flops and the write-lock flops is a scan flop after the
flow's swap.
Each chain holds one clock domain, and in a chain the falling-edge flops come first.
``scan_en`` forces every clock gate on, holds the synchronous resets inactive and blocks SRAM writes in
``lfc_cfg_sram``.
After a shift the registers that start an SRAM write hold pattern bits, so each lane assembly has a write
lock (``lfc_write_lock``), set asynchronously while ``scan_en`` is high, which blocks its SRAM writes until its
fold reset has been seen at four edges in a row (one more than a pattern can hold through the quadrant's three
reset registers).
To leave scan, ``scan_en`` is lowered with both clocks running, and both domains are then reset together as
at power-up (both pins low together for at least 8 cycles of their own clocks) before any register access.
A shift therefore leaves the SRAM contents unchanged.
The chains are listed below.

===============  ==========  ======  ===============================================
Pins             Domain      Count   Contents
===============  ==========  ======  ===============================================
0 to 15          ``fclk``    16      chain c of quadrant q at index 4q + c
16 to 19         ``fclk``    4       top fclk registers
20               ``cclk``    1       loader's cclk side
===============  ==========  ======  ===============================================

12.2 Cells outside the chains
-----------------------------

The following storage cells are not scanned, because ASAP7 has no scan latch and forcing the latches open in
test would close loops.

=================================  ============  =========================  ==============
Cell                               Type          Per unit                   Cluster, R = 7
=================================  ============  =========================  ==============
``lfc_latch_hi`` incoming tracks   DHLx1         32 per site (24 in rows    4,160
                                                 0 and R - 1)
``lfc_latch_lo`` incoming tracks   DLLx1         as above                   4,160
``lfc_latch_lo`` LUT outputs       DLLx1         4 per site                 560
``lfc_latch_hi`` row ends          DHLx1         16 per row                 448
``lfc_reset_sync``                 DFFASRHQNx1   2 per domain               4
``lfc_write_lock``                 DFFASRHQNx1   4 per lane assembly        20
=================================  ============  =========================  ==============

A quadrant at R = 7 therefore holds 1,152 high latches and 1,180 low latches, as the trial synthesis mapped.

The stuck-at coverage of the scan logic is stated with these cells and their cones excluded.
It is measured on a level's netlist (``make scan-coverage-quadrant`` and ``scan-coverage-cluster``) for a
full-scan test with one capture pulse.
The chains load and unload every scan flop, every input port is set except ``scan_en``, which is held at 0,
and the clocks rest low before the pulse.
The outputs and the capture inputs of the scan flops are observed.
Because the pulse rises before it falls, a falling-edge flop captures the values that the rising-edge flops of
its domain have just taken.
At the top each quadrant is a box whose outputs count as set inputs and whose inputs count as observed
outputs.
The faults are stuck-at 0 and stuck-at 1 on every connected signal pin of every cell, uncollapsed.

The cells of the table and the configuration SRAMs give an unknown value (X) at their outputs and are not
observed at their inputs, and the logic is evaluated with the values 0, 1 and X.
A fault lies in their cones when it is on one of their pins, when all its paths to observed points end at
their inputs, or when it could be detected only with their outputs at known values.
The last case is found either from the structure (the fault site cannot take the value that excites it, or
every path passes a gate whose other input is X) or by a SAT proof that fails with X and succeeds with their
outputs free.
Faults on the shift path, on the clock path of the scan flops and on a scan enable stuck at 0 are detected by
the chain test.
The other faults are detected by random patterns or by a pattern from a SAT proof, or are proven untestable.
Fault coverage is detected / (total - excluded), and test coverage is detected / (total - excluded -
untestable).
The measurement fails when a fault is left neither detected nor proven untestable, or when a storage cell
outside the chains is none of these.

Both levels were measured on the final netlists of runs 010 and 011 (layout of commit 1ff9fa2), and the
counts are given below.

================================================================  ==========  ==========
Faults                                                            Quadrant    Top
================================================================  ==========  ==========
Total                                                             419,822     218,730
Detected by patterns (random and from SAT proofs)                 33,291      135,666
Detected by the chain test                                        55,441      41,924
Untestable                                                        616         412
Excluded, feeding only the cells outside the chains               261,544     2,280
Excluded, pins of the cells outside the chains                    35,874      8,376
Excluded, set only through the cells outside the chains           21,610      25,534
Excluded, observed only through the cells outside the chains      11,436      4,538
Excluded, testable only with their outputs known (SAT proof)      10          0
Undetected                                                        0           0
Fault coverage                                                    99.31%      99.77%
Test coverage                                                     100.00%     100.00%
================================================================  ==========  ==========

Nearly four fifths of the quadrant's faults lie in the cones, because most of the tile logic (LUTs and
switch boxes) feeds only the fold latches, and it is tested by the configuration patterns of section 12.3.
Most of the quadrant's untestable faults are on a cell input that shares its net with another input of the
same cell (synthesis maps many smaller functions to AO32 cells in this way), and a few are on inputs that
``scan_en`` holds.
At the top most excluded faults are set only through the reset synchronizers, whose outputs count as
unknown.

12.3 Configuration-pattern test
-------------------------------

The latches, LUTs, selects and switch boxes are tested by configuration patterns from ``gs_in`` to
``gs_out``, after the fault detection flow of "Fault-Tolerant FPGA Architecture for SoC IP Cores"
(section "Fault Detection and Avoidance Flow").
Detection configurations are loaded and run, patterns enter at ``link_in`` or the neighbour inputs through
the global switch, and the results are compared at the outputs.
Because the switch boxes are Wilton-style, every switch box can be set to one path type at a time (straight,
code 2, or one of the turns, codes 1 and 3), which forms single paths through the row as in section "Our
Previous Researches" of that document, and LUT contents and select codes are walked per fold.
A failing row is repaired by its fuse setting, and detection is run again on the repaired row.
Because configuration is not read back, SRAM faults are observed only through these patterns.


13 Floorplan and clocking
=========================

13.1 Quadrant
-------------

ASAP7 is a FinFET process, so the SRAMs use only the orientations R0, R180, MX and MY.
An SRAM is 33.25 x 46.8 um with all its pins on its west edge on M4.
In a quadrant the SRAMs stand in six north-south columns of four, in pairs beside three logic channels.
The column west of a channel is MY (pins facing east) and the column east of it R0 (pins facing west).
Each row is a horizontal band of five sites facing its three SRAMs.
The rows fill the channels in a snake, channel A (west) from the north, channel B from the south and
channel C from the north, so the rows that link across a column pair meet at the same end of both channels.
A channel takes as many whole rows as its eight slots hold, and a row that does not fit is split with the
next channel.
At R = 7 channel A holds rows 0 and 1 and two SRAMs of row 2, channel B the third SRAM of row 2 and rows 3
and 4, and channel C rows 5 and 6, so the channels hold 8, 7 and 6 SRAMs.
Row 2 meets across the A-B column pair at the south end, over the port band, and rows 4 and 5 meet across
the B-C pair at the north end, where the three empty slots leave the pair open.
The SRAMs of a column stand a small gap apart, and these gaps are further ways across a column pair for
horizontal wires.
The quadrant's width is chosen for a square die (section 13.2) rather than from a utilization, because the
columns of four fix its height: the channels are 24 um wide, which leaves room for the SRAM pins on both
edges, and the die's utilization is measured over the whole cluster.
Columns of four replace the plan's columns of up to six, which made the die 1.70 times as tall as wide
(run 004).
A band of about 20 um along the port edge holds the sequencer and loader registers and the lane assembly,
and the ``gs_`` registers sit beside the row ends.
The gap, the channel width and the outline are derived in the flow's floorplan settings, and the outline is
fixed at the first placement, which the flow reports.
All quadrant pins are on the port edge (south in the quadrant's own R0 frame), on layers up to M5, and the
quadrant routes on M1 to M5 with its supply pins on M5.

13.2 Top
--------

The quadrants sit 2x2 around a cross-shaped spine of 12 um arms, and 12 um I/O bands run along the north,
west and east edges.
The south band is one eighth of the die height and holds the eight top SRAMs, the select pipeline registers
above each SRAM's read pins, the sequencer, the loader, the top's fold feed stage and the south pins.
The global-switch registers and their multiplexers stand in the horizontal arm, spread evenly along it in the
order of the pins that they serve, and each quadrant's fold feed stage stands in the arm below its control
pins.
The quadrants are placed NW R0 (N), NE MY (FN), SW MX (FS) and SE R180 (S), so every port edge faces the
horizontal arm, where the global switch sits.
The southeast corner holds a keep-out for the chip's fuse bank, one eighth of each adjoining side, with no
cells and no signal routing.
Top nets cross the quadrants only on M6 and M7, no top cell is placed over a quadrant, and the top routes on
M1 to M7.
The die outline follows from the quadrant outline, the spine and the bands, and is fixed at the first
placement of the top, which the flow reports.
The die must be near square, and the floorplan check holds its aspect ratio to at most 1.10.
With the south band at one eighth of the height, the die is square when the quadrant height is 7/8 of its
width plus 3.75 um, so the quadrant is about 1.2 times as wide as it is tall.
The pins are placed as follows.

=====  ===================================================================
Edge   Pins (revision A)
=====  ===================================================================
North  ``link_in``, ``link_out``, within 160 um of the vertical arm
West   ``nbw_in``, ``nbw_out``, within 80 um of the horizontal arm
East   ``nbe_in``, ``nbe_out``, within 80 um of the horizontal arm
South  clocks, resets, ``fsync_in``, register port, scan, and ``fuse_repair``
       beside the keep-out
=====  ===================================================================

13.3 Clocks
-----------

``fclk`` enters at the south edge below the vertical arm.
The top's trunk runs up the vertical arm and out along the horizontal arm to the four quadrant clock pins,
which sit at mirrored, equal positions on the port edges.
The top's own registers are balanced to the quadrant's insertion delay taken from its timing view.
``cclk`` serves only the loader's side in the south band.
A skew limit compares one edge at a time, at the slow corner and midway between the early and late arrival.
The rising edge's arrival is compared over the ``fclk`` flops of the rising edge and every latch, and the
falling edge's over the flops of the falling edge and every latch, since a latch opens on one edge and closes
on the other.
Both edges pass the same cells of the tree, and a path that launches and captures on one edge, as every
full-cycle path and both legs of the fold loop do (section 6.1), sees only that edge's spread.
A path from one edge to the other also sees the duty-cycle distortion of the tree at its capturing sink, the
falling arrival less half a period less the rising arrival, which therefore has a limit of its own.
The tightest such path is the SRAM read into a falling-edge bank (section 6.2), whose 106 ps hold 40 um of wire
and the load gate, 77 ps with the derate at the figures of a neighbour hop's wire (20 ps) and a repair mux
(53 ps).
The falling edge may thus come about 29 ps early at a bank, and the distortion is held to 25 ps either way at
every sink of the falling edge, because a falling edge late by as much takes the same time from the paths that
it launches into a rising-edge capture.
The neighbour rule pairs each high latch with every latch of another tile or row end that reaches its input.
The limits are given below.

=================================================  ==============================================  ======
Scope                                              Arrivals compared                               Limit
=================================================  ==============================================  ======
Within a quadrant                                  each edge, over the flops and latches it        60 ps
                                                   clocks
Across the cluster                                 as within a quadrant                            120 ps
Neighbouring tiles' latches and north-south links  each edge, between a high latch and every       25 ps
                                                   latch of another tile that reaches it
Duty-cycle distortion                              falling less half a period less rising, at      25 ps
                                                   every falling-edge flop and latch, either way
Port registers, from their mean arrival            rising edge                                     30 ps
=================================================  ==============================================  ======

The east band's clock leaves beside the keep-out are built from BUFx12f or stronger and that stretch of the
band is left at low density, for revision B (section 15).


14 Sizes and margins
====================

14.1 Configuration
------------------

The configuration sizes follow from the tile word.

=====================================  ==========================  ============
Quantity                               Rule                        R = 7
=====================================  ==========================  ============
Bits per tile per fold                 64 + 64 + 64                192
Bits per row per fold                  4 x 192 = 3 x 256           768
Bits per quadrant per fold             768R                        5,376
Bank flops per quadrant                768R                        5,376
Select bits per fold (top)             8 x 256                     2,048
Select bits in use                     128R + 256 x                1,920
                                       LINK_CODE_BITS + 512
Quadrant SRAMs                         3R                          21
Cluster SRAMs                          4 x 3R + 8                  92
Configuration storage                  (12R + 8) x 64 x 256        1,507,328
``gs_in`` and ``gs_out`` per quadrant  16R                         112
``fuse_repair`` pins                   12R                         84
=====================================  ==========================  ============

A row's 768 bits are exactly one word of each of its three SRAMs.
For R = 4, 5 and 6 the cluster holds 56, 68 and 80 SRAMs.
The statement of work's 80 SRAMs therefore hold at R = 6, and R = 7 gives 92.
Synthesis removes the switch-box bank bits of the outward tracks of rows 0 and R - 1 (64 a row), which
nothing reads, so 768R - 128 bank flops remain (5,248 at R = 7).

14.2 Area
---------

The area estimate uses about 0.12 um2 a cell and the real SRAM size of 33.25 x 46.8 um (1,556 um2).

==========================  ======================================  ===========
Item                        Rule                                    Area, R = 7
==========================  ======================================  ===========
Quadrant cells              60,000 x 0.12 um2                       7,200 um2
Quadrant SRAMs              21 x 1,556 um2                          32,680 um2
Top cells                   28,000 x 0.12 um2                       3,360 um2
Top SRAMs                   8 x 1,556 um2                           12,450 um2
Total                       4 x 39,880 + 15,810                     175,330 um2
Die at 57% utilization      175,330 / 0.57                          307,600 um2
==========================  ======================================  ===========

The trial synthesis mapped 37,770 cells a quadrant before scan, clock tree and hold repair, so the estimate of
60,000 leaves room for them.
The SRAM columns, not the area, set the quadrant's height.
The tallest column holds as many SRAMs as half the channel's SRAMs, rounded up, plus one for an odd R (six at
R = 7, against five at R = 6), and the port band, the halo and the gaps between the SRAMs come on top.
The width then follows from the cell area at the utilization, with a lower bound on the channel width.
These rules are derived in the flow's floorplan settings, and the outline they give is fixed at the first
placement.
All SRAM figures are estimates (section 6.2).

14.3 Power grid
---------------

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add: 1.8% in the
quadrant and 1.2% in the top.
Each SRAM counts 5 mW, which gives 105 mW of SRAM per quadrant and 40 mW in the top at R = 7, 460 mW in all.
The quadrant's grid is M1 and M2 rails with straps up to M5, and its supply pins are on M5.
The top adds M6 and M7 straps over the whole die, joins the quadrants from M6 and takes its supply on M7.


15 Revision B
=============

The chip's second stepping moves ``link_in`` and ``link_out`` to the east edge, north of the keep-out, with
input and output budgets of 417 ps (50%).
Revision B is a script on revision A's routed database.
The quadrants stay as signed off, the clock tree is frozen (no clock cell added, moved or resized), and the
512 link registers move into the east band, where they join existing clock leaves and scan chains.
At most 8% of the top's instances may be added or moved.
Revision A's final top holds 36,160 placed cells by the sign-off command's placement count (on the layout of
run 021), so the bound is 2,892 cells.
The result must be proved equivalent to the unchanged RTL and signed off again.

Because the port budgets count from the mean clock arrival at the port registers, revision A's frozen clock
latency cancels.
What binds in revision B is the following.

* The port registers' clock arrivals stay within 30 ps of their mean.
* An east-band register's clock-to-pin delay is at most 833 - 417 - 25 = 391 ps, which is about 372 ps before
  the 5% derate, less the 15 ps of leaf latency shift, so about 357 ps.
* The extra load shifts the east-band leaves by at most 15 ps and keeps their clock slew within 60 ps.

These rules are checked on revision A's clock tree, with revision B's load, before it is frozen.

The east pin plan keeps the link pins on M4, the layer of the east edge's other pins.
They fill the edge from 2 um below the lowest ``nbe_`` pin down to the keep-out's corner clearance of 14 um,
with ``link_in[j]`` above ``link_out[j]`` and j rising southwards, so each input and output pair stands
together and the pins of one 32-bit reset group are neighbours.
The 520 port registers (256 inputs, 256 outputs and the eight reset copies of the output groups) stand in
the east band in the 40 um below the ``nbe_`` window, in pin order, where the band's clock leaves reach them.
The buffer at each pin moves with it, and the first gate behind each output register's data input (its
reset gate) moves with the register.
Buffers that served revision A's north edge on these nets are removed, and repair rebuffers the new hops.
