# -----------------------------------------------------------------------------
# settings.tcl
# Quadrant layout settings, by stage of the flow
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline. The core holds a port band along the south edge and, above it,
# three logic channels, each between a pair of SRAM columns:
#
#   | W_A | ch A | E_A | W_B | ch B | E_B | W_C | ch C | E_C |
#
# West columns stand MY and east columns R0, so that every SRAM's pin edge
# faces its channel. Every column holds column_slots SRAMs hung from the
# north edge down to the port band. The rows fill the channels in a snake:
# channel A from the north, channel B from the south, channel C from the
# north, three SRAMs a row, so that the rows that link across a column pair
# meet at the same end of both channels. A channel holds as many whole rows
# as fit, and the row that does not fit is split with the next channel; it
# meets across the A-B pair at the south end, over the port band. Slots left
# empty stand at the north end of each channel, where the B-C pair is crossed
# (R = 7: 8, 7 and 6 SRAMs, the split row being row 2).
#
# SRAMs of a column stand sram_gap apart: the gaps are ways for horizontal
# wires (M2, M4) across a column pair, whose SRAMs block M1 to M4.
#
#   core height = port_band + macro_halo + slots x 46.8 + (slots - 1) x sram_gap
#   quadrant    = square die: Hq = 7/8 Wq + 3.75 um (see the top's settings)
#   channel     = max(min_channel, (core width - 6 x 33.25) / 3)
#
# The width follows from the top's square die rather than from a utilization:
# with columns of four SRAMs the quadrant height is fixed, and a utilization
# of 0.57 over the quadrant alone would give it channels of about 36 um and
# the die an aspect of 1.2. The die's utilization (57% at start) is measured
# over the whole cluster by the floorplan check. min_channel keeps room for
# the SRAM pins: the 256 write data wires along each of the two column edges
# take about 10 um of M3 and M5, and the rows' cells the rest.
set sram_master   fakeram7_64x256
set sram_pattern  {g_sram\\?\[([0-9]+)\\?\]}
set column_slots  4
set port_band     20.0
set min_channel   24.0
set square_slope  0.875
set square_offset 3.75
set core_margin   1.08
set macro_halo    2.0
set sram_gap      4.32
set crossing_layers {M1 M2 M3 M4}
set site_name     asap7sc7p5t
set x_grid        0.108
set y_grid        0.54
set macro_y_grid  0.048
set tap_distance  25

# Pins, all on the south edge, on M5; the pin placer also wants a horizontal
# layer, which only the side edges would use
set pin_layers_h  M4
set pin_layers_v  M5
set pin_spacing   0.192

# Supply grid: M1 and M2 rails, M5 straps over rows and SRAMs (the SRAMs'
# VDD and VSS are horizontal M4 bars), supply pins on M5
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   5.4
set strap_offset  1.5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density 0.55

# The SRAM write data fans out to every SRAM along the channels' pin edges.
# The placement estimate read such a net as met, and after routing one
# BUFx12f drove 140 fF over eight SRAMs with 1.4 ns of slew (-26.6 ps): no
# net runs longer than this without a repeater.
set max_wire_length 100

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree is built to the bound between neighbour fold latches, which also
# keeps the quadrant-wide bound of 60 ps
set cts_max_skew   25
set cts_latch_skew 25
set cts_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root       BUFx12f_ASAP7_75t_L
set hold_margin    10

# Left free, the tree builder hung a leaf of one channel's latches on a buffer
# in the next channel across an SRAM column pair (121 um, 93.5 ps of slew at
# TT), and drove its upper levels over 250 to 300 um nets with 110 to 150 ps
# of slew (run 039). Clusters stay within a channel, tree wires are
# buffered every 100 um, and leaves aim under the 60 ps clock-pin limit.
set cts_options    {-sink_clustering_max_diameter 40 -max_sink_slew 45 -distance_between_buffers 100}

# Routed repair reads most nets by a quick extraction, which read hold up to
# 20 ps better than the full extraction of the reports, and the final hold
# came out at -7.6 ps after aiming 25 ps over: it aims 35 ps over
set routed_hold_margin 35

# Clock wires are estimated as M4, where the router takes most of them, in
# place of the kit's generic clock values (about 2.5 times the resistance)
set clock_rc_layer M4

# The SRAMs' clock pins hang on the register tree after it is built, each
# by a buffer of its own beside the nearest leaf that clocks these cells
set sram_clock_pin     clk
set sram_clock_buffer  BUFx8_ASAP7_75t_L
set clock_sink_masters {^(SDF[HL]|DFF|DHL|DLL)}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set signal_layers  M1-M5
set clock_layers   M3-M5
set layer_adjust   {M1 0.5 M2 0.4 M3 0.2 M4 0.2 M5 0.2}

# M1 pins are entered by a via inside the pin. Left free, the router reached
# some pins with M1 of its own drawn across or beside a pin's gate tab, so
# the M1 over the cell's V0 grew wider than the V0 (V0.M1.AUX.3, run 036).
set via_in_pin_layers M1-M1

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# Clock pins of registers short of setup stay on their nets. With the repair
# settings out of setup timing the routed database meets setup, and the six
# registers that the stage still clocked later were row 6's gs_in port
# registers, whose new nets broke the clock-pin slew (79.8 ps at TT) and the
# port skew (71.8 ps) at sign-off (run 038).
set eco_setup_moves 0

# Port registers stay on their nets too. The stage moved row 6's gs_in
# registers onto upper nets of the tree, where the extracted wires clocked
# them later than its estimates and slowed their clock pins (run 038).
set eco_port_moves 0

# A write data net of 232 um read 373 ps of slew at a repeater after routing,
# on the flow's extraction as at sign-off, so the stage repairs slew too
set eco_repair_design 1

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Fold loop latches: high-phase on every incoming track and at the row ends,
# low-phase behind them and at the LUT outputs
set fold_hi_master   DHLx*
set fold_lo_master   DLLx*
set fold_lut_pattern *u_lut_lo*
