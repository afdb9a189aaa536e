====================
TARBES-LFC interface
====================

The cluster meets the chip through the chip link and the neighbour tracks on ``fclk``, fold sync, a register
port on ``cclk``, static repair settings and scan.
The hardened quadrant ``lfc_quadrant`` is given as well, for integration inside the top.
Wherever two requests can meet on one address or resource, the outcome is stated in section 3.
Fold numbering, latencies and the fabric's function are those of the specification.
R is ``lfc_pkg::ROWS``, which is 7, and q is the quadrant index (0 NW, 1 NE, 2 SW, 3 SE).


1 Cluster ports
===============

Every functional port of ``lfc_cluster`` is registered beside its pin.
The ports are listed below with their edge in revision A.
Budgets are the external input or output delay and count from the mean clock arrival at the port registers.

=====================  ===  ==============  =====  ==========  ========  ===================================
Port                   Dir  Width           Edge   Clock       Budget    Function
=====================  ===  ==============  =====  ==========  ========  ===================================
``fclk``               in   1               S                            fold clock
``cclk``               in   1               S                            configuration clock
``frst_n``             in   1               S      async                 fold reset, active low
``crst_n``             in   1               S      async                 configuration reset, active low
``link_in``            in   256             N      ``fclk``    333 ps    chip link in
``link_out``           out  256             N      ``fclk``    333 ps    chip link out
``nbw_in``             in   128             W      ``fclk``    290 ps    west neighbour tracks in
``nbw_out``            out  128             W      ``fclk``    290 ps    west neighbour tracks out
``nbe_in``             in   128             E      ``fclk``    290 ps    east neighbour tracks in
``nbe_out``            out  128             E      ``fclk``    290 ps    east neighbour tracks out
``fsync_in``           in   1               S      ``fclk``    375 ps    fold sync
``rp_req``             in   1               S      ``cclk``    2.5 ns    register port request
``rp_we``              in   1               S      ``cclk``    2.5 ns    1 write, 0 read
``rp_addr``            in   16              S      ``cclk``    2.5 ns    address
``rp_wdata``           in   32              S      ``cclk``    2.5 ns    write data
``rp_ack``             out  1               S      ``cclk``    2.5 ns    acknowledge, one cycle
``rp_rdata``           out  32              S      ``cclk``    2.5 ns    read data, valid with ``rp_ack``
``fuse_repair``        in   12R             S      static                repair settings
``scan_en``            in   1               S                            scan enable
``scan_in``            in   21              S                            scan chain inputs
``scan_out``           out  21              S                            scan chain outputs
=====================  ===  ==============  =====  ==========  ========  ===================================

In revision B the chip link moves to the east edge with budgets of 417 ps (50%) each way, and every other
port keeps its edge and budget.
The link pins stand on M4 north of the keep-out, below the ``nbe_`` pins, in the order given below.

========================  ===========================================================================
Item                      Revision B chip link
========================  ===========================================================================
Edge and layer            east, M4
Span                      from 2 um below the lowest ``nbe_`` pin down to 14 um above the keep-out
                          (216.9 um to 81.8 um from the south edge on revision A's die)
Order from the north      ``link_in[0]``, ``link_out[0]``, ``link_in[1]``, ``link_out[1]``, and so on
                          to ``link_out[255]``
Pitch                     the span's free M4 tracks shared evenly, one pin to about 5.5 tracks (0.26 um)
========================  ===========================================================================

``fuse_repair`` sits on the south edge beside the keep-out, 84 pins at R = 7.
Row r of quadrant q takes ``fuse_repair[3Rq + 3r +: 3]``.
It is registered on ``fclk`` beside the pins and carried to the rows through pipeline registers, so it must be
static: set it before ``frst_n`` is released and leave it unchanged while the fabric runs.
A change reaches the rows within 8 ``fclk`` cycles, and its effect on folds in flight is not specified.

Scan chain i of the pins is chain c of quadrant q for i = 4q + c (0 to 15), one of the top's four ``fclk``
chains for i = 16 to 19, and the top's ``cclk`` chain for i = 20.
In the RTL ``scan_out`` is tied to 0 and the flow stitches the chains.


2 Register port
===============

2.1 Protocol
------------

All register port signals are sampled and driven on the rising edge of ``cclk``.

* The requester raises ``rp_req`` with ``rp_we``, ``rp_addr`` and ``rp_wdata`` and holds all four unchanged
  until it sees ``rp_ack`` high at a rising edge.
* The port takes a request at the first rising edge at which ``rp_req`` is high and the port is idle.
* ``rp_ack`` is high for exactly one cycle per request, with ``rp_rdata`` valid in that cycle (0 for a write).
  ``rp_rdata`` is not specified while ``rp_ack`` is low.
* The port is idle again from the cycle after ``rp_ack``.
  A requester may keep ``rp_req`` high with its next request from that cycle, and a request left unchanged
  there is a second request.
* One request is outstanding at a time, so requests complete in the order they are made.

While no reset is active, every request is acknowledged within 32 ``cclk`` cycles of being taken.
This covers a clear (64 ``fclk`` cycles) and a halt (9 ``fclk`` cycles after the last issued fold) with their
crossings.

For a request answered on the ``cclk`` side (section 3.1), ``rp_ack`` is registered at the edge that takes the
request.
A crossing write is typically acknowledged with ``rp_ack`` registered at the third ``cclk`` edge after the take,
or the fourth when the request follows the previous acknowledge directly, and a halt or a clear adds its time
in the fold domain.
These crossing figures are typical only, because the exact latency depends on the synchronizers, and must not
be assumed.

2.2 Address map
---------------

The address is split into an index ``rp_addr[15:9]``, a word ``rp_addr[8:3]`` (the fold) and a lane
``rp_addr[2:0]``.
The indices are mapped as follows.

==========  ====================================================================================
Index       Target
==========  ====================================================================================
0 to 83     quadrant q = index / 21, SRAM s = index mod 21, valid if s < 3R
84 to 104   broadcast: SRAM s = index - 84 of all four quadrants, valid if s < 3R
105 to 112  top SRAM g = index - 105
113 to 126  reserved
127         control and status registers, register number ``rp_addr[8:0]`` (addresses 0xFE00 to 0xFFFF)
==========  ====================================================================================

An SRAM index whose s is 3R or more addresses no SRAM and is handled like a reserved index.
Reads of SRAM space and of reserved indices return 0, because configuration is not read back.
Writes to reserved indices are acknowledged and ignored, without an error flag.

2.3 Configuration words
-----------------------

Each SRAM holds 64 words of 256 bits, and lane n of a word is bits [32n +: 32].
Quadrant SRAM s feeds row r = s / 3, and s mod 3 selects the kind of bits, as listed below.
Logical column c of the row takes bits [64c +: 64] of the word, which are lanes 2c and 2c + 1.

==========  ==================  ================================
s mod 3     SRAM                Bits of the tile word
==========  ==================  ================================
0           LUT                 ``cfg[63:0]``
1           input select        ``cfg[127:64]``
2           switch box          ``cfg[191:128]``
==========  ==================  ================================

For example, the input selects of logical column 2 of row 1 in fold 5 are lanes 4 and 5 of word 5 of SRAM 4,
with lane 4 holding ``cfg[95:64]`` and lane 5 ``cfg[127:96]``.
Top SRAM g holds bits [256g +: 256] of the global-switch select word of each fold.

2.4 Control and status registers
--------------------------------

The registers are listed below.
Register numbers 4 to 511 are reserved, read 0 and ignore writes.

=========  ========  ===========  ======================================================
Address    Name      Access       Reset
=========  ========  ===========  ======================================================
0xFE00     CTRL      RW           0x0000_0000
0xFE01     FOLDS     RW           0x0000_003F
0xFE02     STATUS    RO, W1C      0x0000_0000, then bit 1 as below
0xFE03     INFO      RO           0x4C46_xx0y with xx = 3R and y = R (0x4C46_1507 at R = 7)
=========  ========  ===========  ======================================================

The fields of CTRL are as follows.

=====  ===============  ================================================================================
Bit    Field            Function
=====  ===============  ================================================================================
0      ``run``          1 starts a run, 0 halts it (section 3.2)
1      ``sync_enable``  1 makes the sequencer wait for and restart on ``fsync_in``
2      ``clear``        1 zeroes every configuration SRAM while halted, reads 0
31:3   reserved         reads 0, writes ignored
=====  ===============  ================================================================================

The fields of FOLDS are as follows.

=====  ===============  ================================================================================
Bit    Field            Function
=====  ===============  ================================================================================
5:0    ``last_fold``    fold count minus one, so a user cycle is folds 0 to ``last_fold``
31:6   reserved         reads 0, writes ignored
=====  ===============  ================================================================================

CTRL and FOLDS read back the value last written to them, from shadows on the ``cclk`` side, even where the
write was discarded in the fold domain.
The fold domain's own run state is STATUS.running.

The fields of STATUS are as follows.

=====  ========================  ======  ==========================================================
Bit    Field                     Access  Function
=====  ========================  ======  ==========================================================
0      ``running``               RO      the fold domain is armed, running or halting (a clear in
                                         progress does not count), synchronized into ``cclk``.
                                         A read taken after the acknowledge of a start or a halt
                                         returns the new state.
1      ``fold_reset_seen``       W1C     set once by each fold reset, sticky, and read as 1 from
                                         the fifth ``cclk`` edge after ``frst_n`` falls
2      ``write_while_running``   W1C     set by a write discarded because the fabric was running
31:3   reserved                  RO      reads 0
=====  ========================  ======  ==========================================================

The fold domain holds the event of each fold reset until the ``cclk`` side has recorded it, and drops it at
the first ``fclk`` edge after both the record and the end of the fold reset.
During normal running the ``cclk`` side records it at the third or fourth ``cclk`` edge after ``frst_n`` falls,
and the fold reset sets ``fold_reset_seen`` at that edge only.
A clear of the bit taken at that edge is lost, and one taken at any later edge takes.
A fold reset that holds ``frst_n`` low for 4 ``cclk`` cycles or more is recorded while ``frst_n`` is still low.
A clear taken after the record then takes although the fold reset goes on, and only a later fold reset sets
the bit again.
Every fold reset that begins after a clear sets the bit.
The fold domain has two event lines and uses them in turn.
A line is free again once the ``cclk`` side has seen its event fall, and a fold reset that begins before then
raises the other line.
A fold reset that begins while neither line is free is held, and raised on the first line to become free.
A fold reset that begins before the previous one is recorded, or within one ``fclk`` cycle after that record,
is carried by the previous event and shares its record.
Low periods of ``frst_n`` count as one fold reset unless ``frst_n`` is high across at least 3 rising ``fclk``
edges between them, because the fold domain does not leave its reset before then.
After power-up ``fold_reset_seen`` reads 1 whichever reset ends first, because the held event is recorded
once the configuration reset has ended.
A write to STATUS clears each W1C bit written as 1 and has no other effect.

The fields of INFO are as follows.

======  ===============  ================================================================================
Bit     Field            Value
======  ===============  ================================================================================
3:0     ``rows``         R
7:4     reserved         0
15:8    ``srams``        3R, SRAMs per quadrant
31:16   ``id``           0x4C46
======  ===============  ================================================================================

Writes to INFO are ignored.


3 Access outcomes
=================

3.1 By state
------------

Reads of every address, and writes to STATUS, INFO and reserved addresses, are answered on the ``cclk``
side and do not depend on the fold domain.
Writes to SRAM space, CTRL and FOLDS cross into the fold domain, and their outcome depends on its state,
as listed below.
"Running" includes armed.
A write never meets a draining halt or a clear in progress, because the fold side takes no command until they
have ended.

=====================  ==========================================  ==========================================
Write                  Halted                                      Running
=====================  ==========================================  ==========================================
SRAM lane              delivered to the lane assembly of the       acknowledged and discarded,
                       target (all four quadrants for broadcast)   ``write_while_running`` set
FOLDS                  applied                                     acknowledged and discarded,
                                                                   ``write_while_running`` set
CTRL, clear = 0,       starts a run, armed if ``sync_enable``      ``sync_enable`` applied, run continues
run = 1
CTRL, clear = 0,       ``sync_enable`` applied, stays halted       halts, acknowledged after the drain
run = 0
CTRL, clear = 1        clears all SRAMs, acknowledged after, the   whole write discarded (no halt),
                       ``run`` bit ignored, ``sync_enable``         ``write_while_running`` set
                       applied
=====================  ==========================================  ==========================================

Clearing ``sync_enable`` while armed starts the run at once with fold 0.
Setting it while running makes the next ``fsync_in`` restart the user cycle at fold 0.

3.2 Run and halt
----------------

A run starts from the zero state.
Without ``sync_enable`` the sequencer issues fold 0 in the cycle after the fold side takes the write.
With ``sync_enable`` it issues fold 0 in the cycle starting at edge E + 1 after ``fsync_in`` is high at edge
E, and the tiles apply it from edge E + 5.
A halt stops the sequencer at once, whatever fold it has reached.
With n the cycle of the last issued fold, the fold side raises its acknowledge at the edge ending cycle n + 9.
A halt written while armed has no fold to drain, and the fold side raises its acknowledge at the edge ending
the cycle after it takes the write.
From then on the output pins and every fabric register hold 0, so the outputs read 0 by the time software sees
``rp_ack``.
A clear runs as 64 one-cycle steps, and the fold side raises its acknowledge 65 ``fclk`` edges after the edge
that starts it.

3.3 Meeting requests
--------------------

The outcome is defined as follows wherever two requests meet on one address or resource.

Write while running
   SRAM lane writes, FOLDS writes and clears are acknowledged, discarded, and set ``write_while_running``.
   The SRAMs, the lane assemblies and the fold count are unchanged.

Broadcast and single writes to one word
   Requests complete in the order of the writes, so the later write wins.
   A word completed by a broadcast and then by a single write holds the single write's data in that quadrant
   and the broadcast's data in the other three.
   Interleaved lanes obey the lane rule of each quadrant separately (section 3.4): a single lane 0 between a
   broadcast's lanes restarts that quadrant's assembly, so the broadcast's later lanes are dropped there.

Request held across the configuration reset
   While ``crst_n`` holds the port in reset, ``rp_ack`` stays low and no request is taken.
   The fold side sees ``crst_n`` through a synchronizer and takes no command meanwhile.
   A request still held when the reset ends is taken then and acknowledged once.
   A crossing write that was in flight when the reset was asserted may also have taken effect before the
   reset, in which case it is performed twice.
   That leaves CTRL, FOLDS and a clear unchanged, and a lane sent twice overwrites itself with the same
   data (section 3.4), so the word completes as if it had been sent once.
   A halt or a clear in progress when the reset is asserted is finished by the fold side without an
   acknowledge, and a crossing write taken after the reset waits until it has ended.

Request held across the fold reset
   Reads and local writes are answered as usual.
   Once raised, the fold side's acknowledge marks the request as served and is held through the fold reset
   until the request falls.
   A crossing write acknowledged before the reset is therefore complete, and it is not performed again.
   A crossing write not yet acknowledged when the reset comes (still in the fold feed stage, or a halt or a
   clear waiting for the drain), or taken during the reset, is performed when the reset ends, in the reset
   state, and acknowledged once.
   Either way the write gives exactly one ``rp_ack``.
   A write performed a second time does no harm, because CTRL and FOLDS take the same value again and a
   clear interrupted by the fold reset runs again in full.
   The reset empties the lane assemblies, and a lane n > 0 that follows it is dropped, so
   ``fold_reset_seen`` tells software to rewrite the words that were in flight.

Fold reset shortly before a configuration reset
   A configuration reset clears ``fold_reset_seen`` for a fold reset whose ``frst_n`` rose, and after which
   the ``cclk`` side had run normally, at least 3 ``cclk`` cycles before ``crst_n`` falls (``fclk`` 833 ps,
   ``cclk`` 5.0 ns).
   The 3 cycles count from the later of the rise of ``frst_n`` and the first ``cclk`` edge of normal
   running after an earlier configuration reset.
   The fold domain drops the held event only when the ``cclk`` side has recorded it while the synchronized
   ``crst_n`` is high, and a held event is recorded again after the configuration reset.
   With less than 3 cycles, ``fold_reset_seen`` may or may not be left set after the configuration reset.
   A fold reset whose ``frst_n`` is still low when ``crst_n`` falls, or falls later, leaves it set.

Fold sync in mid user cycle
   With ``sync_enable`` set, the sequencer issues fold 0 next (section 3.2), the folds already issued
   complete, and no latch or register is cleared.
   Without ``sync_enable`` the sync is ignored.

Access in the first cycle after each reset ends
   A request made in the first cycle after ``crst_n`` rises is taken when the configuration reset ends
   (from the fifth or sixth ``cclk`` edge after the rise) and handled normally.
   A STATUS read taken then returns the fold domain's state, so ``running`` reads 1 if the fabric runs.
   A crossing write made in the first cycle after the fold reset ends is performed in the halted state:
   a lane write is delivered, FOLDS is applied, and CTRL run = 1 starts a run.
   No access is lost or performed twice.

Lanes out of order
   Each quadrant and the top configuration apply the lane rule of section 3.4.
   A dropped lane is acknowledged without an error flag, and the SRAM word is unchanged until a full lane
   sequence completes.

Clear while running
   The write is discarded whole, the fabric keeps running and ``write_while_running`` is set.

Clear between lanes
   A clear (or its fold-domain steps) clears every lane assembly, so lanes written before a clear never
   combine with lanes written after it.

W1C and set in one cycle
   The set wins.

3.4 Lane rule
-------------

A quadrant, and the top configuration, keep one assembly with a tag (SRAM, word) and the count of lanes
held, which is also the next lane expected.

* Lane 0 always restarts the assembly with its tag, so the count becomes 1.
* Lane n > 0 is accepted if its tag equals the assembly's and lanes 0 to n-1 are held (n is at most the
  count). The next lane expected raises the count by one, and a held lane sent again overwrites its data.
* Any other lane is dropped and empties the assembly.
* Lane 7, when accepted, writes the 256-bit word into the SRAM and empties the assembly.

For example, lanes 0, 1, 2, 4 drop lane 4 and empty the assembly, so lanes 5 to 7 that follow are dropped too.
Lanes 0 to 3 of tag A followed by lane 4 of tag B drop lane 4 and empty the assembly.
Lanes 0 to 5 followed by lane 3 again overwrite lane 3, and lanes 6 and 7 then complete the word.
Lanes 0 to 7 followed by lane 7 again write the word once and drop the second lane 7.
After a fold reset the assembly is empty, so a stale lane n > 0 that arrives then is dropped and cannot
complete a later word of the same tag.


4 Quadrant ports
================

4.1 Port list
-------------

All ports of ``lfc_quadrant`` lie on its port edge and run on ``fclk``.
The quadrant takes no parameters, and every width comes from ``lfc_pkg``.
The ports are listed below.

==================  ===  ===========  ===========================================================================
Port                Dir  Width        Function
==================  ===  ===========  ===========================================================================
``fclk``            in   1            fold clock
``frst_n``          in   1            synchronous fold reset from the top, active low, registered once inside
``seq_valid``       in   1            a fold address is issued in this cycle
``seq_fold``        in   6            the fold address
``ld_valid``        in   1            one-cycle strobe: a lane, or a clear step, for this quadrant
``ld_clear``        in   1            with ``ld_valid``: zero word ``ld_word`` of every SRAM of the quadrant
``ld_sram``         in   5            target SRAM, 0 to 3R-1
``ld_word``         in   6            target word
``ld_lane``         in   3            lane
``ld_data``         in   32           lane data
``gs_in``           in   16R          row-end inputs from the global-switch registers
``gs_out``          out  16R          row-end outputs, from the ``gs_out`` registers
``fuse_repair``     in   3R           row r setting at ``[3r +: 3]``, static
``scan_en``         in   1            scan enable
``scan_in``         in   4            scan chain inputs
``scan_out``        out  4            scan chain outputs, tied to 0 in the RTL
==================  ===  ===========  ===========================================================================

At R = 7 ``gs_in`` and ``gs_out`` are 112 bits wide, ``fuse_repair`` is 21 bits wide and ``ld_sram`` runs from
0 to 20.

4.2 Behaviour at the ports
--------------------------

``seq_valid`` and ``seq_fold`` come from the top's fold feed register, one cycle after the sequencer.
If the ports hold fold k in cycle m, the quadrant registers it in m + 1, reads its SRAMs at the edge starting
m + 2 and applies fold k in m + 3.

``ld_valid`` is high for one cycle per lane or clear step.
The top never raises it while a fold is in flight (from a cycle with ``seq_valid`` high to three cycles after
it), because the SRAMs are single-port, and the outcome of doing so is not specified.
With ``ld_clear`` low the lane enters the lane assembly of section 3.4.
With ``ld_clear`` high, word ``ld_word`` of all 3R SRAMs is written with zeros and the lane assembly is
emptied, and ``ld_sram``, ``ld_lane`` and ``ld_data`` are ignored.
The registers that carry ``ld_sram``, ``ld_word``, ``ld_lane`` and ``ld_data`` take no reset.

``gs_out[16r + l]`` is the west end of row r, lane l, and ``gs_out[16r + 8 + l]`` the east end, and ``gs_in``
is ordered the same way.
``gs_out`` is registered, and ``gs_in`` is registered beside the row ends, so the end tile uses a ``gs_in``
value in the cycle after it is driven.

The quadrant's internal reset follows ``frst_n`` one cycle later, because of the register inside.
While it is active, ``gs_out`` is 0, the banks are zeroed, the lane assembly is empty and ``ld_valid`` is
ignored.
``scan_en`` forces the row clock gates on, holds the reset inactive and blocks SRAM writes.
SRAM writes stay blocked after ``scan_en`` falls until the internal reset has been active at four edges in a
row.
