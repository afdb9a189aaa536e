=========================================
Run 008: quadrant of six columns of four
=========================================

The quadrant's SRAMs stood in four columns of up to six, which made the
quadrant 209.7 x 327.2 um and the top's die 455.5 x 775.4 um (aspect 1.70,
run 004). The floorplan now stands them in six columns of four around three
channels of 24 um, with the rows snaking through the channels and row 2 split
between channels A and B. The quadrant is 274.0 x 225.2 um, chosen for a
square die, and the top's die follows at 584.0 x 542.2 um (aspect 1.08).

The quadrant was taken to its final database three times, eight threads
each. The table gives the functional setup WNS at SS and the hold WNS at FF.

==========================================  ==========  ==========  ==========  ===========
Layout                                      Placed      Global      Routed      Final hold
                                                        route
==========================================  ==========  ==========  ==========  ===========
columns of four, commit 8b2ac13             0           -128.9 ps   -26.7 ps    0
no net over 100 um without a repeater       -37.0 ps    -60.5 ps    0           -7.6 ps
==========================================  ==========  ==========  ==========  ===========

In the first layout the SRAM write data missed after routing. Each lane data
bit fans out to the write pins of all 21 SRAMs, and one branch ran the pin
edges of a whole channel:

::

  8  139.8   23.5   28.5  459.9 ^ rebuffer3925/Y (BUFx12f_ASAP7_75t_SL)
          1459.3  647.4 1107.3 ^ u_config.g_sram[1].u_sram.u_macro/wd_in[42]
                                 -26.6 slack (VIOLATED)

The placement estimate had read that net as met. The placement's design
repair now puts a repeater on every net longer than 100 um, which cost 37 ps
at placement, recovered by the tree's repair, and met setup after routing.
The final hold of -7.6 ps came from the routed repair's quick extraction,
which reads hold better than the full one, so the routed repair now aims
35 ps over the margin instead of 25.

Global route crowds where wires cross a column pair: below the A-B pair over
the port band, where the split row and the control pins meet, and through
the gaps between SRAMs. It reported 9,311 gcell edges over the adjusted
capacity, all with free tracks, and detailed routing ended with no violation
in both layouts.

Not run here: sign-off, which follows on the RTL of commit cfbc749.
