=================================================
Runs 013 to 019: top with the fold feed stage
=================================================

Review finding R3-3 left the top at -485 ps after routing with 130,755
router violations (run 011), and the worst path at sign-off was the
sequencer's direct hop to a quadrant's pins (-483.4 ps, ``u_sequencer.
seq_valid`` to ``u_quad_se/seq_valid``). These runs took the top to global
route, and from run 017 on through detailed routing, with eight threads, on
the quadrant abstract of run 010. The quadrant's RTL and layout did not
change.

The changes, in the order made:

* RTL (commit cb86c09): one fold feed register stage between the sequencer
  and loader and each quadrant's ``seq_`` and ``ld_`` pins, placed below
  those pins in the arm, and one for the top SRAMs. The fold address now
  leads its configuration by four cycles, the specification's limit. The
  review of the change (design review, section 4) added a one-edge delay of
  the loader's acknowledge (commit a20b055).
* Layout (run 013): the select registers stand above their SRAM's read pins
  in the south band instead of beside the switch registers in the arm, and
  nets over the quadrants run unbuffered up to 350 um instead of 150 um.
* Constraints (run 014): in the layout steps, where ``scan_en`` is left
  free, its setup to the SE pins is a false path, as the quadrant's
  constraints had it already. Timed at the fold clock it missed by 2.1 ns,
  and the repair spent itself there: at global route its own worst path was
  ``scan_en`` to ``fuse_pin[25]/SE`` at -2,111 ps.
* Layout (runs 014 to 016): the neighbour outputs' switch registers stood
  at the crossing of the arms (run 014), at the arms' ends (run 015), and
  80 um either side of the crossing (run 016, kept).
* Layout (run 017, commit 4100471): setup repair at global route only sizes
  cells, and every port keeps a buffer of its own.
* RTL and layout (run 018, commit 1e95b53 with the layout changes of commit
  a3034f2 but the pins): a fold reset copy for every 16 switch registers,
  the ``gs_in`` switch registers below their pins instead of spread along
  the arm, and wider wires for long late nets at global route.
* Layout (run 019, commit a3034f2): pins on the north and south edges keep
  0.3 um from the ends of the M5 straps.

The figures are below (functional setup at SS, hold at FF, at the end of
each stage; the share of the die above what detailed routing can fill is
the global router's own figure).

=====  =========================  ==========  ============  ========  ==============  ==========
Run    Stage                      Setup       TNS           Hold      Crowded die     Router
                                                                                      violations
=====  =========================  ==========  ============  ========  ==============  ==========
011    global route               -502.2 ps   -124,367 ps   -24.5 ps  7.4%, to 151%
011    detailed route             -484.4 ps   -123,001 ps   0                         130,755
013    global route               -240.5 ps   -36,437 ps    -8.3 ps   8%, to 143%
014    global route               -298.9 ps   -30,857 ps    0         10%, to 226%
015    global route               -205.3 ps   -22,302 ps    -0.7 ps   9%, to 142%
016    global route               -213.2 ps   -24,241 ps    0         9%, to 144%
017    global route               -190.1 ps   -6,953 ps     -8.3 ps   7%, to 131%
017    detailed route             -105.3 ps   -1,676 ps     0                         144
018    global route               -84.8 ps    -1,417 ps     0         2.7%, to 124%
018    detailed route             -31.6 ps    -101 ps       0                         142
019    global route               -81.8 ps    -1,542 ps     -9.8 ps
019    detailed route             +3.0 ps     0             +10.7 ps                  0
=====  =========================  ==========  ============  ========  ==============  ==========

Placed and after the clock tree every run met setup, where run 011 was
-147.5 ps after the tree. The sequencer, loader and select paths left the
failing list in run 013. In run 014 the repair at global route brought its
own worst path from -281 ps to -27 ps with 5,775 buffers and 9,419 resized
cells, and the incremental route of those cells raised the crowded share of
the die from 6% to 10%, so the stage ended at -299 ps.

The cause of the crowding was found in run 016: of the horizontal wire that
runs along the 12 um arm, 430 mm lay on the 7,448 nets that setup repair
had cut into segments with its buffers, each segment between two buffers in
the arm, more than the arm's tracks hold. An unbuffered hop can leave the
arm over the quadrants on M6 and M7. With repair at global route limited
to sizing (run 017) the crowded share fell, and detailed routing, which had
given up with 130,755 violations, left 144. Of those, 111 were pins on M5
beside the ends of the M5 straps at the north and south edges, which run
019 cleared.

The path that bound longest was a quadrant's ``gs_out`` into the ``gs_in``
switch register of the quadrant across the vertical arm (about 400 um). In
run 013 it took seven BUFx8 stages of 75 to 180 ps each over 408 um, where
section 6.3 of the specification allows about 35 ps per 100 um:

::

  Startpoint: u_quad_ne (rising edge-triggered flip-flop clocked by fclk)
  Endpoint: u_global_switch.gs_in[23]$_DFF_P_
     2   10.6   55.7  536.8  800.0 v u_quad_ne/gs_out[23] (lfc_quadrant)
     2   29.7   59.4  182.0 1110.0 v rebuffer24554/Y (BUFx8_ASAP7_75t_L)
                            -225.1   slack (VIOLATED)

In run 017 the reset copy of a quadrant's 112 ``gs_in`` switch registers
ran as a chain of eleven buffers along the arm (-190 ps), and the ``gs_in``
switch registers, spread along the arm, stood up to 340 um from their pins
and missed the quadrant's input budget by 134 ps. Run 018 mended both.

Run 019 is the first top layout to meet setup and hold after detailed
routing with no router violation left. It rests on the quadrant abstract
of run 010, and was not taken through the ECO stage, finish or sign-off.
The top was then built again from synthesis on the abstract of the
quadrant after its ECO stage (run 020). Not run on runs 013 to 019: the
sign-off command, flat timing, and the own checks other than the east band
leaves (on run 018's global route).
