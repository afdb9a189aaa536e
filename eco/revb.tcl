# -----------------------------------------------------------------------------
# revb.tcl
# Revision B: chip link moved to the east edge
# -----------------------------------------------------------------------------

source flow/common.tcl
source $level_dir/geometry.tcl

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# Pins sit on M4 from the keep-out's corner clearance up to just below the
# nbe_ window. The east band's clock leaves stand at the window's foot, so
# the port registers gather in the stretch below it, and the pin buffers
# stay at their pins.
set link_pin_layer     M4
set link_pin_gap       2.0
set register_stretch   40.0
set register_inset     6.0
set pin_buffer_inset   2.0
set setup_margin       5
set route_rounds       3
set rc_models          {slow 0 fast 0}
set leaf_sinks_min     8
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc master_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^INV} $name]} {
    return inverter
  }
  return logic
}

proc is_register {inst} {
  return [regexp $::clock_sink_masters [[$inst getMaster] getName]]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [signal_net [$iterm getNet]]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Parasitics of the routed wires, one corner at a time as sign-off reads them
proc extract_corners {} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach {corner model} $::rc_models {
    set spef $::build_dir/revb_$corner.spef
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $rules -allow_connection_faults
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
}

proc worst_text {} {
  return [format "setup WNS %.1f ps, hold WNS %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# -----------------------------------------------------------------------------
# Revision A's routed database
# -----------------------------------------------------------------------------
read_libraries
read_db $::env(REVA_DB)
read_constraints
set_wire_values
clock_tree_done
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir
extract_corners
puts "revb: revision A: [worst_text]"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set start_names [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_names [$inst getName] 1
  }
}

remove_fillers
global_route -start_incremental

set geometry [cluster_geometry]
lassign [dict get $geometry die] die_x1 die_y1 die_x2 die_y2
lassign [dict get $geometry keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
lassign [dict get $geometry quadrant se] se_x1 se_y1 se_x2 se_y2
lassign [dict get $geometry quadrant nw] nw_x1 nw_y1 nw_x2 nw_y2
set arm_centre_y [dict get $geometry arm_centre_y]
set north_limit  $nw_y1

# -----------------------------------------------------------------------------
# Pin plan
# -----------------------------------------------------------------------------
# link_in[j] and link_out[j] side by side, j = 0 at the north end, on every
# free M4 track share of the span
set span_low  [expr {$keepout_y2 + $corner_avoidance}]
set span_high [expr {$arm_centre_y - $nb_pin_window / 2.0 - $link_pin_gap}]

set layer [$tech findLayer $link_pin_layer]
set grid  [$block findTrackGrid $layer]
set half_width [expr {[$layer getWidth] / 2}]

# Supply shapes on the pin layer at the east edge
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne $layer} continue
      if {[$sbox xMax] < [dbu [expr {$die_x2 - 1.0}]]} continue
      lappend blocked [list [$sbox yMin] [$sbox yMax]]
    }
  }
}
set clearance [expr {2 * [$layer getSpacing] + [$layer getWidth]}]

set tracks {}
foreach y [$grid getGridY] {
  if {$y < [dbu $span_low] || $y > [dbu $span_high]} continue
  set free 1
  foreach range $blocked {
    lassign $range low high
    if {$y + $half_width + $clearance > $low && $y - $half_width - $clearance < $high} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $y
  }
}

set link_pins {}
for {set j 0} {$j < 256} {incr j} {
  lappend link_pins "link_in\[$j\]" "link_out\[$j\]"
}
set pin_count [llength $link_pins]
if {[llength $tracks] < 2 * $pin_count} {
  error "revb: [llength $tracks] free $link_pin_layer tracks from $span_low to $span_high um for $pin_count pins"
}

# Every other track at least, spread evenly from the north end
set pin_y [dict create]
set step [expr {double([llength $tracks] - 1) / ($pin_count - 1)}]
for {set rank 0} {$rank < $pin_count} {incr rank} {
  set track [lindex $tracks end-[expr {int(round($rank * $step))}]]
  set name [lindex $link_pins $rank]
  dict set pin_y $name [microns $track]
  place_pin -pin_name $name -layer $link_pin_layer \
    -location [list $die_x2 [microns $track]] -force_to_die_boundary
}
puts [format "revb: %d link pins on %s from %.3f to %.3f um, one in %.1f free tracks" \
  $pin_count $link_pin_layer [microns [lindex $tracks 0]] [microns [lindex $tracks end]] $step]

# -----------------------------------------------------------------------------
# Cells that move
# -----------------------------------------------------------------------------
# The port registers, the buffer at each pin, and the gates north of the
# horizontal arm that feed only port registers move. Buffers north of the arm
# on the registers' nets served revision A's north edge: its long hops and
# the hold delay between pin and register, about seven buffers a pin. They
# are taken out, and repair puts back what the new places need.
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_link_port.* [$inst getName]] && [is_register $inst]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 520} {
  error "revb: [llength $registers] chip link port registers, 520 expected"
}
set moved [dict create]
foreach inst $registers {
  dict set moved [$inst getName] $inst
}

# Pin buffers: (cell, pin name)
set pin_cells {}
foreach name $link_pins {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [master_kind [lindex $loads 0]] eq "buffer"} {
      set load [lindex $loads 0]
      lappend pin_cells [list $load $name]
      dict set moved [$load getName] $load
    }
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [master_kind $driver] eq "buffer"} {
      lappend pin_cells [list $driver $name]
      dict set moved [$driver getName] $driver
    }
  }
}

# Cells that feed only moved cells, walked back from the registers' inputs
# and from the output pins' buffers. Buffers go wherever they stand. The
# first gate behind a data input moves with its register wherever it stands
# (the output registers' reset gates stood by the switch registers in the
# arm), and gates further back only from north of the arm.
set owner [dict create]
set removed [dict create]
set frontier {}
foreach inst $registers {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![signal_net [$iterm getNet]]} continue
    set gates [expr {[[$iterm getMTerm] getName] eq "D" ? 0 : 1}]
    lappend frontier [list [$iterm getNet] $inst $gates]
  }
}
foreach item $pin_cells {
  lassign $item inst name
  if {[[$block findBTerm $name] getIoType] ne "INPUT"} {
    lappend frontier [list [lindex [input_nets $inst] 0] $inst 0]
  }
}
for {set level 0} {$level < 24 && [llength $frontier]} {incr level} {
  set next {}
  foreach item $frontier {
    lassign $item net register gates
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $moved [$driver getName]] || [dict exists $removed [$driver getName]]} continue
    if {[$driver isBlock] || [is_register $driver]} continue
    set own 1
    foreach load [loads_of $net] {
      if {![dict exists $moved [$load getName]] && ![dict exists $removed [$load getName]]} {
        set own 0
      }
    }
    if {!$own} continue
    if {[master_kind $driver] eq "buffer"} {
      dict set removed [$driver getName] $driver
    } elseif {$gates == 0 || [centre_y $driver] > $north_limit} {
      dict set moved [$driver getName] $driver
      dict set owner [$driver getName] $register
      incr gates
    } else {
      continue
    }
    foreach input [input_nets $driver] {
      lappend next [list $input $register $gates]
    }
  }
  set frontier $next
}

# The registers' output trees: buffers and inverters north of the arm, and
# every one on the port reset copies' trees, whose gates have all moved
set frontier {}
foreach inst $registers {
  lappend frontier [list [output_net $inst] $inst [string match *port_reset* [$inst getName]]]
}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net register anywhere
    if {![signal_net $net]} continue
    foreach load [loads_of $net] {
      set name [$load getName]
      if {[dict exists $moved $name] || [dict exists $removed $name]} continue
      if {[master_kind $load] eq "logic"} continue
      if {!$anywhere && [centre_y $load] <= $north_limit} continue
      if {[master_kind $load] eq "buffer"} {
        dict set removed $name $load
      } else {
        dict set moved $name $load
        dict set owner $name $register
      }
      lappend next [list [output_net $load] $register $anywhere]
    }
  }
  set frontier $next
}
puts [format "revb: %d registers, %d pin buffers, %d gates and inverters move; %d buffers come out" \
  [llength $registers] [llength $pin_cells] [dict size $owner] [dict size $removed]]

# -----------------------------------------------------------------------------
# Placement targets
# -----------------------------------------------------------------------------
set register_high $span_high
set register_low  [expr {$register_high - $register_stretch}]
set target [dict create]

# The pin of a port register, from its name
proc register_pin {inst} {
  if {[regexp {to_switch\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    return "link_in\[$bit\]"
  }
  if {[regexp {pin_out\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    return "link_out\[$bit\]"
  }
  return ""
}

# Port registers in pin order over the stretch; the port reset copies
# among the output registers of their group
set ordered {}
foreach inst $registers {
  set name [register_pin $inst]
  if {$name ne ""} {
    lappend ordered [list [dict get $pin_y $name] $inst]
  }
}
set low_y  [tcl::mathfunc::min {*}[dict values $pin_y]]
set high_y [tcl::mathfunc::max {*}[dict values $pin_y]]
foreach item $ordered {
  lassign $item y inst
  set y [expr {$register_low + ($y - $low_y) / max(1e-3, $high_y - $low_y) * $register_stretch}]
  dict set target [$inst getName] [list [expr {$die_x2 - $register_inset}] $y]
}
foreach inst $registers {
  if {[dict exists $target [$inst getName]]} continue
  if {![regexp {port_reset\\?\[(\d+)\\?\]} [$inst getName] -> group]} {
    error "revb: no pin for [$inst getName]"
  }
  set first [dict get $pin_y "link_out\[[expr {32 * $group}]\]"]
  set last  [dict get $pin_y "link_out\[[expr {32 * $group + 31}]\]"]
  set y [expr {($first + $last) / 2.0}]
  set y [expr {$register_low + ($y - $low_y) / max(1e-3, $high_y - $low_y) * $register_stretch}]
  dict set target [$inst getName] [list [expr {$die_x2 - $register_inset}] $y]
}

foreach item $pin_cells {
  lassign $item inst name
  dict set target [$inst getName] [list [expr {$die_x2 - $pin_buffer_inset}] [dict get $pin_y $name]]
}
dict for {name register} $owner {
  dict set target $name [dict get $target [$register getName]]
}

# Each cell at its target
dict for {name inst} $moved {
  lassign [dict get $target $name] x y
  $inst setLocation [dbu $x] [dbu [expr {$y - 0.135}]]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------
# The registers join revision A's east band leaves, each the nearest leaf
# with room, so that the leaves end near equal in sinks. Leaves that clock
# only a stray register or two in the band sit on other branches, whose
# latency differs by up to 75 ps, and are left alone.
set leaves {}
set sinks [dict create]
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set box [$driver getBBox]
  if {[$box xMin] < [dbu $se_x2] || [$box yMax] > [dbu $se_y2] || [$box yMin] < [dbu $se_y1]} continue
  set in_band 0
  foreach load [loads_of $net] {
    if {[[$load getBBox] xMin] >= [dbu $se_x2]} {
      incr in_band
    }
  }
  if {$in_band < $leaf_sinks_min} continue
  lappend leaves [list [centre_y $driver] $net]
  dict set sinks [$net getName] [llength [loads_of $net]]
}
if {![llength $leaves]} {
  error "revb: no clock leaf in the east band"
}
set total [llength $registers]
foreach count [dict values $sinks] {
  incr total $count
}
set room [expr {int(ceil(double($total) / [llength $leaves])) + 2}]

set clock_moves {}
foreach inst [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::target [$a getName]] 1] < [lindex [dict get $::target [$b getName]] 1] ? 1 : -1}
  }}} $registers] {
  set y [lindex [dict get $target [$inst getName]] 1]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_y net
    if {[dict get $sinks [$net getName]] >= $room} continue
    if {$best eq "" || abs($leaf_y - $y) < abs([lindex $best 0] - $y)} {
      set best $leaf
    }
  }
  set net [lindex $best 1]
  set iterm [$inst findITerm CLK]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict incr sinks [$net getName]
  lappend clock_moves [list [$inst getName] [$old getName] [$net getName]]
}
puts "revb: [llength $clock_moves] registers joined [llength $leaves] east band leaves, at most $room sinks a leaf"

# -----------------------------------------------------------------------------
# Buffers out, legalize, rebuffer
# -----------------------------------------------------------------------------
set touched_nets [dict create]
dict for {name inst} [dict merge $moved $removed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach name $link_pins {
  dict set touched_nets [[[$block findBTerm $name] getNet] getName] 1
}

set removed_names [dict keys $removed]
if {[llength $removed_names]} {
  remove_buffers {*}$removed_names
}

# Repair works only on the nets that changed: every other net and cell is
# held as it is. Left free on global-route estimates, it put 8,071 buffers
# into revision A's nets and the route did not converge.
set free_nets [dict create]
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    dict set free_nets $name 1
  }
}
foreach name [dict keys $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net]} {
      dict set free_nets [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[signal_net $net] && ![dict exists $free_nets [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $moved [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend held_cells [$inst getName]
  }
}
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
puts "revb: repair free on [dict size $free_nets] nets and [dict size $moved] cells"

# The rest held while the moved cells are legalized
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $moved [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

detailed_placement

# The moved and merged nets lose their extracted parasitics, so repair
# works on global routes, as at revision A's global route stage
global_route -end_incremental
estimate_parasitics -global_routing
puts "revb: after the moves: [worst_text]"

# -----------------------------------------------------------------------------
# Rebuffering and timing repair
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
detailed_placement
puts "revb: after rebuffering: [worst_text]"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

repair_timing -setup -setup_margin $setup_margin
# Hold takes the kit's delay cells, which the flow keeps out elsewhere: the
# input pins' hold delay took about seven buffers a pin in revision A
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
puts "revb: after repair: [worst_text]"
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3

unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held_cells]

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------
# Every net on a moved, new or resized cell, and the clock leaves that took
# sinks, is routed again
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
}
foreach move $clock_moves {
  dict set touched_nets [lindex $move 2] 1
}
set rewired 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "revb: wires of $rewired nets destroyed for the route"
global_route -end_incremental

lassign [split $signal_layers -] bottom top
set left 1e9
for {set round 0} {$round < $route_rounds} {incr round} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $report_dir/revb_drc.rpt -verbose 1
  set handle [open $report_dir/revb_drc.rpt]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  if {$count == 0 || $count >= $left} break
  set left $count
}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
set handle [open $report_dir/revb_changes.rpt w]
puts $handle "link pins moved: $pin_count on $link_pin_layer of the east edge"
puts $handle "port registers moved: [llength $registers]"
puts $handle "pin buffers moved: [llength $pin_cells]"
puts $handle "gates and inverters moved: [dict size $owner]"
puts $handle "buffers removed: [llength $removed_names]"
puts $handle "cells added by repair: [llength $added]"
puts $handle "clock pins joined to east band leaves: [llength $clock_moves]"
puts $handle "router violations left: $count"
foreach move $clock_moves {
  puts $handle "clock [join $move { }]"
}
foreach name [lsort [dict keys $moved]] {
  puts $handle "moved $name"
}
foreach name [lsort $removed_names] {
  puts $handle "removed $name"
}
foreach inst $added {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
close $handle

save_stage 6_eco
