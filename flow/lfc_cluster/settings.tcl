# -----------------------------------------------------------------------------
# settings.tcl
# Cluster top layout settings, by stage of the flow
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Views of the quadrant
# -----------------------------------------------------------------------------
# The quadrant is a hard macro from its abstract: its LEF, and the timing
# view of each corner whose cell libraries this session reads. The make rules
# name them (settings.mk); a session started otherwise, such as a check, adds
# them here.
set quadrant_master   lfc_quadrant
set quadrant_abstract build/lfc_quadrant/abstract

if {[info exists ::env(MACRO_LEFS)] && [lsearch -glob $::env(MACRO_LEFS) *$quadrant_master.lef] < 0} {
  append ::env(MACRO_LEFS) " $quadrant_abstract/$quadrant_master.lef"
}

# The view of a corner, in whichever case of its name the abstract has
proc quadrant_view {corner} {
  global quadrant_abstract quadrant_master
  set view $quadrant_abstract/${quadrant_master}_[string tolower $corner].lib
  if {![file exists $view] && [file exists $quadrant_abstract/${quadrant_master}_$corner.lib]} {
    set view $quadrant_abstract/${quadrant_master}_$corner.lib
  }
  return $view
}
foreach variable {LIB_FILES LIB_FILES_FAST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
  if {[lsearch -glob $::env($variable) *${quadrant_master}_*.lib] >= 0} continue
  if {![regexp {_(SS|TT|FF)_nldm} $::env($variable) -> corner]} {
    error "settings: no corner in the cell libraries of $variable"
  }
  append ::env($variable) " [quadrant_view $corner]"
}

# Wire estimates: the kit's, with the top's signal wires on M6 and M7
if {[info exists ::env(RC_FILE)] && ![string match *lfc_cluster/wire_rc.tcl $::env(RC_FILE)]} {
  set kit_rc_file $::env(RC_FILE)
  set ::env(RC_FILE) flow/lfc_cluster/wire_rc.tcl
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die follows from the quadrant outline Wq x Hq:
#
#   width  = 2 Wq + arm + 2 band
#   height = 2 Hq + arm + band + south band,  south band = height / 8
#
# so height = 8/7 (2 Hq + arm + band), and the die is square when
# Hq = 7/8 Wq + 3.75 um (with 12 um arm and bands).
#
# Quadrants (instance, corner, orientation) turn so that every port edge
# faces the horizontal arm, where the global switch sits.
set quadrants {
  u_quad_nw  nw  R0
  u_quad_ne  ne  MY
  u_quad_sw  sw  MX
  u_quad_se  se  R180
}
set arm           12.0
set band          12.0
set south_share   0.125
set keepout_share 0.125
set site_name     asap7sc7p5t

# South band: the eight SRAMs stand on the die's south edge in two blocks of
# two pairs, one block each side of the clock gap under the vertical arm.
# Each pair faces a channel with its pins (R180 west of the channel, MX east
# of it), which puts the read data pins at the top of the SRAM, next to the
# select pipeline rows above it. Slots west to east follow the select fields:
# west neighbour, quadrant fields, chip link thirds, east neighbour. Pairs
# keep a small gap back to back. The fuse pins take the edge from the east
# block to the keep-out, at least fuse_zone_min (84 pins at two tracks need
# 8 um); the other south pins take the edge west of the west block. A
# channel under 14 um gets no rows and serves as routing space only.
set sram_master   fakeram7_64x256
set sram_order    {6 0 3 1 4 2 5 7}
set sram_channel  14.04
set sram_channel_min 8.1
set sram_gap      1.08
# Half a strap pitch wider than three pitches, so that VDD gets four M5
# straps in the gap as VSS gets three: at 16.2 um it had two, and the gap's
# drop on VDD was twice that on VSS (run 042)
set clock_gap     18.9
set fuse_zone_min 10.0
set pin_zone_min  20.0

# Track grid that the macro pins must meet: M5 across the quadrants' port
# edges, M4 along the SRAMs' pin edges (offset and pitch of the kit's tracks)
set track_m4      {0.012 0.048}
set track_m5      {0.012 0.048}

# East band beside the SE quadrant: revision B's chip link registers and
# clock leaves go there, so it holds only the east neighbour's pin registers
# now. No blockage keeps it so (a partial one would cover the fixed taps);
# the floorplan check holds its density to this bound.
set east_reserve_density 0.40

# Distance of the neighbour outputs' switch registers from the crossing: the
# far edge's track then makes a hop of about 370 um and the pin hop about
# 210 um, where the arm's end gave 570 and 0
set neighbor_switch_offset 80.0

# Units whose registers stand together at the foot of the vertical arm
set south_units {u_loader u_sequencer}

# Taps; rows stop two rows short of a macro, so that the rail beside it can
# be joined from the straps that the macro ends
set tap_distance  25
set macro_halo    0.54

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pin_layers_h     M4
set pin_layers_v     M5
set corner_avoidance 14.0

# Spans of the link pins (north edge, centred on the vertical arm) and of the
# neighbour pins (west and east edges, centred on the horizontal arm), about
# 0.6 um a pin
set link_pin_window  320.0
set nb_pin_window    160.0

# M5 straps reach the north and south edges every half pitch, and a pin on
# M5 beside a strap's end breaks its end-of-line keep-out (111 of the 144
# violations left after routing in run 017), so pins keep this far from them
set strap_clearance  0.3

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# Rails in the bands and arms, M5 straps beside the quadrants, M6 and M7
# straps over the whole die, supply pins on M7
set rail_width    0.018
set rail_pitch    0.54
set m5_width      0.12
set m5_pitch      5.4
set m5_offset     0.3
set m6_width      0.288
set m6_pitch      5.4
set m7_width      0.544
set m7_pitch      10.8
set v6_cut_pitch  {0.08 0.08}
set supply_pin_layer M7

# -----------------------------------------------------------------------------
# Wire estimates
# -----------------------------------------------------------------------------
# The top estimates its wires from wire_rc.tcl alone. The estimate from the
# kit's extraction rules reads the long hops over the quadrants as wires of
# the low layers, so repair buffered the arm until global route overflowed
# (42,428 gcells and -447 ps placed, against 209 and -86 ps without it).
set wire_estimate_from_rules 0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density 0.60

# The top's nets are long hops along the arms. Repair built them from BUFx2
# to BUFx5 at about 100 ps a stage of 150 um (1.1 ns across the die at global
# route); a BUFx12f drives such a stage of M6 or M7 in about 50 ps. Those
# buffers stay out.
#
# M6 and M7 carry about 12 ohm and 0.15 to 0.18 fF a um, so 300 um of either
# takes about 65 ps and 150 ps of slew unbuffered, no slower than two repeater
# stages, and a repeater over a quadrant is legalized into an arm. Bounded at
# 150 um (run 011), the arms held 11,300 buffers and inverters after
# placement and did not route. Nets now run up to the length that the slew
# limit allows, and repair still buffers any that break it.
set repair_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx4f_ASAP7_75t_*
                     BUFx5_ASAP7_75t_* BUFx6f_ASAP7_75t_*}
set max_wire_length 350

# Scan: chains 0 to 15 belong to the quadrants and pass through their pins;
# the top's own flops form chains of one clock domain each. No chain ends on
# a synchronizer's first stage.
set scan_domains     {fclk {16 17 18 19} cclk {20}}
set sync_first_stage {*sync.meta*}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set cts_max_skew       60
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root           BUFx12f_ASAP7_75t_L
set hold_margin        10

# Routed repair reads hold by a quick extraction: it aims over the margin
set routed_hold_margin 25

# The top's clock runs along the arms and bands on M4 to M7
set clock_rc_layer     M5

# The SRAMs' clock pins hang on the register tree after it is built, each
# by a buffer of its own beside the nearest leaf
set sram_clock_pin     clk
set sram_clock_buffer  BUFx8_ASAP7_75t_L

# The SRAM read data crosses the die to the select registers. Hung on a leaf,
# the SRAMs were clocked 72 ps after those registers and missed by 249 ps at
# global route. Four levels up (about 40 ps a level) they launch early, and
# their inputs, whose registers stand beside them, gain hold margin.
set sram_clock_lead_levels 4
set clock_sink_masters {^(SDF[HL]|DFF|DHL|DLL)}

# Leaves in the east band beside the keep-out, sized and split for revision
# B's 512 more link registers: with 24 leaves each takes about 22 of them.
# A half keeps at least six of the band's registers, which revision B counts
# as a leaf of the band.
set east_leaf_buffer    BUFx12f_ASAP7_75t_L
set east_leaf_count     24
set east_leaf_sinks_min 6

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Setup repair at global route only sizes cells. Its buffers went into the
# arms, each a segment of wire along the arm: 7,448 of them made 430 mm of
# horizontal wire there (run 016), more than its tracks hold, where an
# unbuffered hop could leave the arm over the quadrants on M6 and M7. In run
# 014 the repair's 5,775 buffers raised the crowded share of the die from 6%
# to 10%.
set groute_setup_options {-skip_buffering}

# Unbuffered, the long hops are slow by their resistance: the last 300 um of
# a quadrant's gs_out into the switch took 284 ps for 46 fF (run 017), where
# the arm's low layers carry it. Late nets get up to twice the least width.
set wide_late_nets 2

# ECO stage: the quadrant's margins come from its fold-loop latch paths,
# which sign-off reads about 10 ps worse; the top's registers need no more
# hold margin than the flow's own. Clock pins stay on their nets: the two
# that the stage moved in run 020 cost 36 ps once the new wires were
# extracted.
set eco_hold_margin  $hold_margin
set eco_setup_moves  0

# The chip link's registers on the north edge hang on a subtree that
# arrived 42 to 59 ps before the mean (run 042: port skew 55.2 ps at SS,
# every one of its 512 port registers early, so no pin move could help).
# Such a subtree gets buffers ahead of its driver. The tree stage looks for
# one on its estimates (run 043 found none there), and the ECO on the
# extracted wires, where run 042's subtree took three buffers.
set cts_port_subtrees 1
set eco_port_subtrees 1

# Nets in the arms detour over the quadrants' M6 once routed: run 042's 42
# slew misses at sign-off were such nets of 200 to 490 um, read within 8 ps
# by the flow's own extraction. The ECO repairs slew on the extracted wires
# with a tenth of the limit in hand, leaving the nets across a quadrant
# (where no buffer may stand) to the spacing rule below.
set eco_repair_design 1
set eco_slew_margin   10
set eco_repair_skip_across 1

# Nets over the quadrants run unbuffered, since no top cell may stand there.
# Sign-off's extraction keeps such a straight M7 run as one resistor with all
# its coupling on the far end (run 023), so a net with neighbours on both
# adjacent tracks breaks the slew limit. Over the quadrants global route
# counts half of M7, so that the bundles spread. A spacing rule on these
# nets did not route (run 034).
set groute_script      flow/lfc_cluster/crossing_tracks.tcl
set crossing_track_cut 0.5

# Lumped wire of the nets that cross a quadrant, as sign-off models it, for
# the stage reports: resistance (ohm), and a side's coupling and ground
# capacitance (fF) with a neighbour one track away (0.032 um), two tracks
# away (0.096 um) or none, a um of M6 over M5 or M7 over M6 in the kit's
# rules
set lumped_nets_script flow/lfc_cluster/crossing_nets.tcl

# The ECO routes the crossing nets that the routed stage's lumped report
# puts at 220 ps or more again, with one free track to each side on M6 and
# M7: a neighbour two tracks away couples a third as much as one on the next
# track. Sign-off read 24 of run 041's 44 slew nets and its worst setup path
# on such nets, each at 252 ps or more in that report, mostly with
# neighbours on both adjacent tracks.
set eco_spaced_slew 220
set eco_spaced_rule {-spacing {M6 0.096 M7 0.096}}

# The ECO's route moved other wires next to crossing nets: in run 043,
# net3583 went from 153.8 to 314.6 ps in the lumped report, with wires on
# both adjacent tracks where it had had one, and sign-off's worst setup path
# (-19.5 ps) ran through net5563, at 247.3 ps just under the bar. A second
# round reads the routed wires again, spaces the new offenders, repairs
# slew and sizes the cells of late paths with the long nets lumped.
set eco_spaced_rounds 2

# Sign-off read run 043's late paths 10 to 20 ps worse than the flow's
# timing with the long nets lumped, so the second round sizes cells to a
# 15 ps margin
set eco_round_setup_margin 15

# That round's route took 15 ps of it back (run 043), so threshold swaps on
# the final wires, which move no wire, aim at the same margin
set eco_final_vt_swap 1
set lumped_wire {
  M6 {resistance 11.88 coupling {0.1097 0.0349} ground {0.0327 0.0421} alone 0.0668}
  M7 {resistance 12.51 coupling {0.1122 0.0373} ground {0.0217 0.0385} alone 0.0639}
}

# Over the quadrants only M6 and M7 are free: the abstract blocks M1 to M5
set signal_layers  M2-M7
set clock_layers   M4-M7
set layer_adjust   {M2 0.4 M3 0.2 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
