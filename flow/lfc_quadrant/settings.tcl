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
# SRAMs of a column stand sram_gaps apart, north to south: the gaps are ways
# for horizontal wires (M2, M4) across a column pair, whose SRAMs block M1 to
# M4. In run 020 the northern gap carried 4 tracks of overflow against about
# 230 and 700 for the middle and southern ones, so it is nearly closed. With
# the middle one at 1.08 um the overflow of the upper half of channel B
# tripled (run 027).
#
#   core height = port_band + macro_halo + slots x 46.8 + sum of sram_gaps
#   die height  = 8/7 (2 Hq + 24 um) = 2 (Hq - 3.75 um) / 0.875 + 36 um
#   die width   = 2 Wq + 36 um <= min(die_area_max / height, die_aspect_max x height)
#   channel     = (Wq - 2 x core_margin - 6 x 33.25) / 3, on the x grid
#
# The width follows from the die's area and aspect rather than from the
# quadrant's own utilization. Runs 020 and 021 placed 174,340 um2 of cells,
# taps and SRAMs over both levels, 57.2% of die_area_max, which the floorplan
# check holds to 57% within one point. The channels carry the write data of
# both column edges and were at their vertical capacity at 24 um in run 020:
# at 20.4 um the global route overflowed by 48,746 tracks against 10,746
# (run 027). With the gaps below the quadrant is 219.24 um tall, the die
# 528.66 um, and the channels 22.896 um.
set sram_master   fakeram7_64x256
set sram_pattern  {g_sram\\?\[([0-9]+)\\?\]}
set column_slots  4
set port_band     20.0
set die_area_max   305000.0
set die_aspect_max 1.10
set spine_width    36.0
set square_slope  0.875
set square_offset 3.75
set core_margin   1.08
set macro_halo    2.0
set sram_gaps     {0.48 2.16 4.32}
set crossing_layers {M1 M2 M3 M4}
set site_name     asap7sc7p5t
set x_grid        0.108
set y_grid        0.54
set macro_y_grid  0.048
set tap_distance  25

# Lane registers stand in the port band at the foot of channel B
set lane_channel  1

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

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Fold loop latches: high-phase on every incoming track and at the row ends,
# low-phase behind them and at the LUT outputs
set fold_hi_master   DHLx*
set fold_lo_master   DLLx*
set fold_lut_pattern *u_lut_lo*
