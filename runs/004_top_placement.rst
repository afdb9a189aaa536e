=======================================
Run 004: top level through global route
=======================================

The top was taken through floorplan, placement, clock tree and global route on
the quadrant's abstract from run 002, with eight threads. The die is
455.5 x 775.4 um (aspect 1.70), set by the quadrant outline of
209.7 x 327.2 um, the 12 um arms and bands and a south band of 96.96 um. The
keep-out is 57.0 x 96.9 um at the southeast corner, empty of cells, wires and
straps.

Three causes were found and fixed in turn. The table gives the functional
setup WNS at SS after each fix.

==============================================  ==========  ==========  ============
Layout                                          Placed      Clock tree  Global route
==============================================  ==========  ==========  ============
first make run                                  -437.0 ps   -393 ps     -710 ps
own scan chains stitched by the top             -417.0 ps   -476 ps     -594 ps
no rules-based wire estimate at the top         -688.6 ps   -107.5 ps   -594.3 ps
select registers beside the switch registers    -52.8 ps    -89.1 ps    -279.9 ps
==============================================  ==========  ==========  ============

The shared placement script stitched the top's scan flops like a quadrant's,
mixing fclk and cclk in one chain and holding 8,172 pre-placed cells in place
through repair; the top now stitches its own chains (four on fclk, one on
cclk, the quadrant chains passing through). The estimate from the kit's
extraction rules read the long hops over the quadrants as low-layer wires and
buffered the arm until global route overflowed. The worst path was then a
select bit from the south band to a switch register at the east end of the
horizontal arm, a chain of 16 BUFx2 repeaters taking 1.2 ns. The select
pipeline registers now stand beside the switch registers they steer, so that
the long hop is the SRAM read, which has its cycle to itself.

The worst path of the last run runs from the loader's lane data register to a
quadrant's ld_data pin:

::

  0.0   734.1  clock network delay (propagated)
       1501.1  u_quad_sw/ld_data[22] (lfc_quadrant) data arrival time
        350.6  clock network delay (propagated) at u_quad_sw/fclk
        -279.9 slack (VIOLATED)

The top's registers see 734 ps of clock latency while the quadrant clock pins
see 351 ps, and the quadrant's timing view adds only its setup time at the pin.
The generic tree is therefore not balanced to the quadrants, and the top needs
a planned trunk up the vertical arm balanced to the quadrants' insertion delay.
Global route still overflows (15,263 tracks on 13,385 gcell edges). Neither
was addressed in this run, and detailed routing was not started.
