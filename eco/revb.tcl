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
set pin_buffer_reach   0.0
set pin_inverter       INVx8_ASAP7_75t_L
set setup_margin       5
set route_rounds       3
set rc_models          {slow 0 fast 0}
set leaf_sinks_min     6
set leaf_height_step   4.0
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Trunks: revision A's buffer trees in the horizontal arm stay, and each link
# net reaches them, or they reach it, through at most three repeaters of this
# size, each driving at most trunk_reach of wire (bounding box).
set trunk_buffer       BUFx12f_ASAP7_75t_L
set trunk_inverter     INVx11_ASAP7_75t_L
set trunk_reach        300.0
set local_reach        40.0
set arm_bin            10.0

# Run 042's route ended on a knot of M6 shorts beside the switch registers
# at x 429 to 435 um, where trunk repeaters had taken the arm's fullest bins
set arm_fill_limit     0.45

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
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_names [$inst getName] 1
    dict set start_places [$inst getName] [$inst getLocation]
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
# are taken out, and repair puts back what the new places need. The port
# reset copies stay in the spine with the reset gates that they drive.
set registers {}
set link_registers 0
foreach inst [$block getInsts] {
  if {[string match u_link_port.* [$inst getName]] && [is_register $inst]} {
    incr link_registers
    if {[regexp {\.(to_switch|pin_out)\\?\[} [$inst getName]]} {
      lappend registers $inst
    }
  }
}
if {$link_registers != 520 || [llength $registers] != 512} {
  error "revb: $link_registers chip link registers and [llength $registers] port registers, 520 and 512 expected"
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
# first gate behind a data input stays unless it stands in the north band:
# the output registers' reset gates stand in the arms by the switch, and a
# trunk from each reaches its register (in run 042 the 256 of them moved
# east, which cost as many moves and gained nothing). Gates further back
# move only from north of the arm.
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
    } elseif {[centre_y $driver] > ($gates == 0 ? $nw_y2 : $north_limit)} {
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

# The output registers' trees: buffers and inverters north of the arm
set frontier {}
foreach inst $registers {
  if {[string match *to_switch* [$inst getName]]} continue
  lappend frontier [list [output_net $inst] $inst]
}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net register
    if {![signal_net $net]} continue
    foreach load [loads_of $net] {
      set name [$load getName]
      if {[dict exists $moved $name] || [dict exists $removed $name]} continue
      if {[master_kind $load] eq "logic"} continue
      if {[centre_y $load] <= $north_limit} continue
      if {[master_kind $load] eq "buffer"} {
        dict set removed $name $load
      } else {
        dict set moved $name $load
        dict set owner $name $register
      }
      lappend next [list [output_net $load] $register]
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

# Port registers in pin order over the stretch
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

# Pin buffers toward their pins, at most pin_buffer_reach from their
# registers: the pins spread over three times the stretch, and an input's
# buffer, sized for hold, drove up to 95 um of wire to its register at its
# pin and took repair's buffers for slew. The outputs' buffers drive the pin
# wire and stand by their registers.
set pin_register [dict create]
foreach inst $registers {
  set name [register_pin $inst]
  if {$name ne ""} {
    dict set pin_register $name $inst
  }
}
foreach item $pin_cells {
  lassign $item inst name
  set y [lindex [dict get $target [[dict get $pin_register $name] getName]] 1]
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    set offset [expr {[dict get $pin_y $name] - $y}]
    set y [expr {$y + max(-$pin_buffer_reach, min($pin_buffer_reach, $offset))}]
  }
  dict set target [$inst getName] [list [expr {$die_x2 - $pin_buffer_inset}] $y]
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
# with room, so that the leaves end near equal in arrival. Leaves that clock
# only a stray register or two in the band sit on other branches, whose
# latency differs by up to 75 ps, and are left alone. Taking the output
# registers to the later leaves at the arm's east end, so that the input
# registers' leaves carried less, put the output registers up to 65 ps after
# the mean and cost more delay cells than it saved.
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

# A leaf further above the stretch reaches its registers over longer wires
# and takes fewer of them: in run 042 the highest loaded leaf put 19 port
# registers past the port skew limit at FF.
set heights [lmap leaf $leaves { expr {max(0.0, [lindex $leaf 0] - $register_high)} }]
set mean_height [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
set leaf_room [dict create]
foreach leaf $leaves height $heights {
  dict set leaf_room [[lindex $leaf 1] getName] [expr {$room + int(round(($mean_height - $height) / $leaf_height_step))}]
}

# Scan chain order through the port registers, so that neighbours in a
# chain share a leaf: on leaves apart, their shift paths missed hold by the
# leaves' skew and took delay cells
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [master_kind $driver] eq "logic"} {
      return $driver
    }
    set net [lindex [input_nets $driver] 0]
  }
  return "NULL"
}
set chain_next [dict create]
set chain_heads {}
foreach inst $registers {
  set source [scan_source $inst]
  if {$source ne "NULL" && [dict exists $moved [$source getName]] && [is_register $source]} {
    dict set chain_next [$source getName] $inst
  } else {
    lappend chain_heads $inst
  }
}
set chain_order {}
foreach inst $chain_heads {
  while {1} {
    lappend chain_order $inst
    if {![dict exists $chain_next [$inst getName]]} break
    set inst [dict get $chain_next [$inst getName]]
  }
}
if {[llength $chain_order] != [llength $registers]} {
  error "revb: the scan chains give [llength $chain_order] of [llength $registers] port registers"
}

proc leaf_full {net} {
  return [expr {[dict get $::sinks [$net getName]] >= [dict get $::leaf_room [$net getName]]}]
}

set clock_moves {}
set current ""
foreach inst $chain_order {
  set y [lindex [dict get $target [$inst getName]] 1]
  set best ""
  if {$current ne "" && ![leaf_full [lindex $current 1]] && abs([lindex $current 0] - $y) <= $register_stretch} {
    set best $current
  }
  if {$best eq ""} {
    foreach leaf $leaves {
      lassign $leaf leaf_y net
      if {[leaf_full $net]} continue
      if {$best eq "" || abs($leaf_y - $y) < abs([lindex $best 0] - $y)} {
        set best $leaf
      }
    }
  }
  if {$best eq ""} {
    error "revb: no east band leaf has room for [$inst getName]"
  }
  set current $best
  set net [lindex $best 1]
  set iterm [$inst findITerm CLK]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict incr sinks [$net getName]
  lappend clock_moves [list [$inst getName] [$old getName] [$net getName]]
}
puts "revb: [llength $clock_moves] registers joined [llength $leaves] east band leaves"
foreach leaf $leaves {
  set name [[lindex $leaf 1] getName]
  puts [format "revb: leaf %s at y %.1f um, %d sinks, room %d" $name [lindex $leaf 0] [dict get $sinks $name] \
    [dict get $leaf_room $name]]
}

# -----------------------------------------------------------------------------
# Buffers out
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

# The input registers' trees: repeaters north of the arm come out, inverters
# too, and each load left, with the polarity that the removed inverters gave
# it, waits for a trunk. Loads on moved cells (the scan chain through the
# port registers) stay on the register's own net.
set input_trees {}
set tree_removed 0
foreach inst $registers {
  if {![string match *to_switch* [$inst getName]]} continue
  set root [output_net $inst]
  set local {}
  set far {}
  set doomed {}
  set frontier [list [list $root 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net parity
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set name [$load getName]
        if {[dict exists $moved $name]} {
          lappend local [list $iterm $parity]
        } elseif {[master_kind $load] ne "logic" && [centre_y $load] > $north_limit} {
          if {[llength [[output_net $load] getBTerms]]} {
            error "revb: $name on the tree of [$inst getName] drives a pin"
          }
          lappend doomed $load
          dict unset removed $name
          lappend next [list [output_net $load] [expr {$parity ^ ([master_kind $load] eq "inverter")}]]
        } else {
          lappend far [list $iterm $parity]
        }
      }
    }
    set frontier $next
  }
  foreach item [concat $local $far] {
    [lindex $item 0] disconnect
  }
  set nets [lmap load $doomed { output_net $load }]
  foreach load $doomed {
    odb::dbInst_destroy $load
    incr tree_removed
  }
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  lappend input_trees [list $inst $local $far]
}

set removed_names [dict keys $removed]
if {[llength $removed_names]} {
  remove_buffers {*}$removed_names
}

# Output pins: the inverter behind each output register's QN and the pin
# buffer become one inverter at the pin buffer's place, which saves moving
# the inverter
set merged 0
foreach item $pin_cells {
  lassign $item inst name
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} continue
  set input [[$inst findITerm A] getNet]
  set inverter [driver_of $input]
  if {$inverter eq "NULL" || [master_kind $inverter] ne "inverter" || ![dict exists $moved [$inverter getName]]} continue
  if {[llength [$input getITerms]] != 2} continue
  set source [[$inverter findITerm A] getNet]
  dict unset moved [$inverter getName]
  dict unset owner [$inverter getName]
  odb::dbInst_destroy $inverter
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $source
  odb::dbNet_destroy $input
  $inst swapMaster [[ord::get_db] findMaster $pin_inverter]
  incr merged
}
puts "revb: $merged output registers' inverters merged into their pin buffers"
puts "revb: [expr {[llength $removed_names] + $tree_removed}] buffers and inverters come out, $tree_removed of them on the input registers' trees"

# -----------------------------------------------------------------------------
# Trunks
# -----------------------------------------------------------------------------
# Cells already in the horizontal arm, by bin along it, as a share of the bin
set arm_low  [expr {$arm_centre_y - $arm / 2.0}]
set arm_high [expr {$arm_centre_y + $arm / 2.0}]
set arm_fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [$inst isBlock]} continue
  set y [centre_y $inst]
  if {$y < $arm_low || $y > $arm_high} continue
  set box [$inst getBBox]
  set bin [expr {int([microns [$box xMin]] / $arm_bin)}]
  set area [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  if {![dict exists $arm_fill $bin]} {
    dict set arm_fill $bin 0.0
  }
  dict set arm_fill $bin [expr {[dict get $arm_fill $bin] + $area / ($arm_bin * $arm)}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc box_length {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set trunk_cells {}
proc add_repeater {master x y input loads} {
  global block trunk_cells
  set name "revb_trunk_[llength $trunk_cells]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # A net named as its driver stops netlist readers that keep one name space
  # for cells and wires (run 037's sign-off netlist check)
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu [expr {$y - 0.135}]]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  return $net
}

# Places a repeater may take between the east band and the arm: the band
# beside the SE quadrant, the vertical arm south of the crossing, and the
# horizontal arm, which revision A has filled (its share of cells counts
# against it, as does the arm itself)
set trunk_sites {}
lassign [dict get $geometry quadrant sw] sw_x1 sw_y1 sw_x2 sw_y2
set arm_centre_x [dict get $geometry arm_centre_x]
for {set y [expr {$se_y1 + 20.0}]} {$y < $se_y2 - 2.0} {set y [expr {$y + 10.0}]} {
  lappend trunk_sites [list [expr {$die_x2 - $pin_buffer_inset - 2.0}] $y band]
  lappend trunk_sites [list $arm_centre_x $y spine]
}
set crowded 0
for {set x [expr {$sw_x1 + 10.0}]} {$x < $se_x2 - 5.0} {set x [expr {$x + 10.0}]} {
  set bin [expr {int($x / $arm_bin)}]
  if {[dict exists $arm_fill $bin] && [dict get $arm_fill $bin] > $arm_fill_limit} {
    incr crowded
    continue
  }
  lappend trunk_sites [list $x $arm_centre_y arm]
}
puts "revb: $crowded arm sites left out as fuller than $arm_fill_limit"

proc site_cost {site} {
  global arm_fill arm_bin
  lassign $site x y kind
  if {$kind ne "arm"} {
    return 0.0
  }
  set bin [expr {int($x / $arm_bin)}]
  set fill [expr {[dict exists $arm_fill $bin] ? [dict get $arm_fill $bin] : 0.0}]
  return [expr {40.0 + 200.0 * $fill}]
}

proc take_site {site} {
  global arm_fill arm_bin arm
  lassign $site x y kind
  if {$kind ne "arm"} return
  set bin [expr {int($x / $arm_bin)}]
  if {![dict exists $arm_fill $bin]} {
    dict set arm_fill $bin 0.0
  }
  dict set arm_fill $bin [expr {[dict get $arm_fill $bin] + 0.972 * 0.27 / ($arm_bin * $arm)}]
}

# Repeaters from a driver at (x, y) to loads that have left its net: one
# beside the driver, and up to two more on the way, at the sites that keep
# every stage within reach at the least cost. Returns the count.
proc build_trunk {net x y loads invert} {
  global trunk_sites trunk_reach trunk_buffer trunk_inverter
  set first [expr {$invert ? $trunk_inverter : $trunk_buffer}]
  set ends {}
  foreach iterm $loads {
    lappend ends [pin_xy $iterm]
  }
  if {[box_length [concat [list [list $x $y]] $ends]] <= $trunk_reach} {
    add_repeater $first $x $y $net $loads
    return 1
  }
  set best {}
  foreach site $trunk_sites {
    set point [lrange $site 0 1]
    set longest [expr {max([box_length [list [list $x $y] $point]], [box_length [concat [list $point] $ends]])}]
    set cost [expr {$longest + [site_cost $site] + ($longest > $trunk_reach ? 1e4 : 0)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $longest [list $site]]
    }
  }
  if {[lindex $best 1] > $trunk_reach} {
    foreach near $trunk_sites {
      set near_point [lrange $near 0 1]
      set first_stage [box_length [list [list $x $y] $near_point]]
      if {$first_stage > $trunk_reach} continue
      foreach far $trunk_sites {
        set far_point [lrange $far 0 1]
        set longest [expr {max($first_stage, [box_length [list $near_point $far_point]], \
          [box_length [concat [list $far_point] $ends]])}]
        set cost [expr {$longest + [site_cost $near] + [site_cost $far] + ($longest > $trunk_reach ? 1e4 : 0)}]
        if {$cost < [lindex $best 0]} {
          set best [list $cost $longest [list $near $far]]
        }
      }
    }
  }
  set count 1
  set stage [add_repeater $first $x $y $net {}]
  set sites [lindex $best 2]
  foreach site $sites {
    incr count
    take_site $site
    set stage_loads [expr {$site eq [lindex $sites end] ? $loads : {}}]
    set stage [add_repeater $trunk_buffer [lindex $site 0] [lindex $site 1] $stage $stage_loads]
  }
  return $count
}

# Input registers: the scan chain on the register's net, one trunk for each
# polarity of the far loads
set input_trunks 0
foreach tree $input_trees {
  lassign $tree inst local far
  set root [output_net $inst]
  lassign [pin_xy [$inst findITerm CLK]] x y
  foreach item $local {
    lassign $item iterm parity
    if {$parity} {
      error "revb: [[$iterm getInst] getName] takes [$inst getName] inverted"
    }
    $iterm connect $root
  }
  foreach parity {0 1} {
    set loads [lmap item $far { if {[lindex $item 1] != $parity} continue ; lindex $item 0 }]
    if {[llength $loads]} {
      incr input_trunks [build_trunk $root $x $y $loads $parity]
    }
  }
}

# Moved gates and registers whose data input comes from an unmoved cell out
# of reach: the output registers, fed by their reset gates in the arms
set output_trunks 0
dict for {name inst} $moved {
  if {[master_kind $inst] ne "logic"} continue
  set gate $inst
  lassign [pin_xy [lindex [$gate getITerms] 0]] gate_x gate_y
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_register $gate] && [[$iterm getMTerm] getName] ne "D"} continue
    set net [$iterm getNet]
    if {![signal_net $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $moved [$driver getName]]} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lassign [pin_xy $term] x y
      }
    }
    if {abs($x - $gate_x) + abs($y - $gate_y) <= $local_reach} continue
    $iterm disconnect
    incr output_trunks [build_trunk $net $x $y [list $iterm] 0]
  }
}
puts "revb: trunks of $input_trunks repeaters on the input registers' nets and $output_trunks on the output registers' nets"

# -----------------------------------------------------------------------------
# Legalize
# -----------------------------------------------------------------------------
# Repair works only on the nets that changed: every other net and cell is
# held as it is. Left free on global-route estimates, it put 8,071 buffers
# into revision A's nets and the route did not converge.
set free_nets [dict create]
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    dict set free_nets $name 1
  }
}
foreach inst [concat [dict values $moved] $trunk_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net]} {
      dict set free_nets [$net getName] 1
    }
  }
}
set free_cells [dict create]
foreach inst [concat [dict values $moved] $trunk_cells] {
  dict set free_cells [$inst getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[signal_net $net] && ![dict exists $free_nets [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend held_cells [$inst getName]
  }
}

# Revision A's repeaters in the arm that carry the input registers on to the
# switch were sized for a feed from the spine. In run 042 a BUFx8 of them
# took 262 ps of the worst path, so setup repair may size them, and only
# them, in place.
set sizable [dict create]
set frontier {}
foreach tree $input_trees {
  foreach item [lindex $tree 2] {
    lappend frontier [[lindex $item 0] getInst]
  }
}
for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
  set next {}
  foreach inst $frontier {
    set name [$inst getName]
    if {[master_kind $inst] eq "logic" || [dict exists $sizable $name] || [dict exists $free_cells $name]} continue
    dict set sizable $name $inst
    set net [output_net $inst]
    if {[signal_net $net]} {
      lappend next {*}[loads_of $net]
    }
  }
  set frontier $next
}
set held_cells [lmap name $held_cells { if {[dict exists $sizable $name]} continue ; set name }]

set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
puts "revb: repair free on [dict size $free_nets] nets and [dict size $free_cells] cells, [dict size $sizable] more to size"

# The rest held while the moved and new cells are legalized
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $free_cells [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

detailed_placement

# Start cells that stand elsewhere now, and cells that revision A lacks
proc eco_count {} {
  global block start_places
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
      incr added
    } elseif {[dict get $start_places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  return [format "%d added and %d moved, %d together" $added $moved [expr {$added + $moved}]]
}

# Port registers' clock latency against the mean over every rising-edge
# register, as the constraints count the budgets, at each corner
proc port_clock_text {} {
  set text {}
  dict for {corner pins} [::clock_arrival::sinks fclk] {
    set mean [::clock_arrival::mean $pins]
    set port {}
    dict for {pin time} $pins {
      if {[regexp {^u_link_port\.(to_switch|pin_out)} [get_full_name $pin]]} {
        lappend port $time
      }
    }
    if {![llength $port]} continue
    lappend text [format "%s: mean %.1f ps, port registers %.1f to %.1f ps, their mean %+.1f ps from it" \
      $corner $mean [tcl::mathfunc::min {*}$port] [tcl::mathfunc::max {*}$port] \
      [expr {[tcl::mathop::+ {*}$port] / [llength $port] - $mean}]]
  }
  return [join $text "; "]
}

# The moved and merged nets lose their extracted parasitics, so repair
# works on global routes, as at revision A's global route stage
global_route -end_incremental
estimate_parasitics -global_routing
puts "revb: after the moves and trunks: [worst_text]; [eco_count]"
puts "revb: clock latency, [port_clock_text]"

# Pins' hold: the east leaves clock the port registers near the mean, but
# an input path still starts from the early arrival at the reference
# register and ends at the late one at its own, with the 5% derates on both.
# The pin buffer takes the size of a delay cell where its path misses the
# margin, so that no cell is added for it.
set sized [dict create]
foreach item $pin_cells {
  lassign $item inst name
  if {[[$block findBTerm $name] getIoType] ne "INPUT"} continue
  set pin [get_pins [$inst getName]/Y]
  foreach master [concat [list [[$inst getMaster] getName]] $hold_cells] {
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {[get_property $pin slack_min] >= $hold_margin} break
  }
  dict incr sized [[$inst getMaster] getName]
}
detailed_placement
puts "revb: pin buffers by size after hold sizing: $sized"
puts "revb: after pin buffer sizing: [worst_text]; [eco_count]"

# Repair would cut the trunks into the stages that it estimates from
# congested global routes and size the pin buffers anew, so the trunks' nets
# and the pin buffers are held as built; the trunks' cells may be sized
set built_cells [lmap item $pin_cells { [lindex $item 0] getName }]
set built_nets [lmap cell $trunk_cells { [output_net $cell] getName }]
set_dont_touch [get_cells $built_cells]
set_dont_touch [get_nets $built_nets]
report_checks -path_delay max -through [get_pins revb_trunk_*/Y] -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
save_stage 6_eco_moved

# -----------------------------------------------------------------------------
# Rebuffering and timing repair
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
detailed_placement
puts "revb: after rebuffering: [worst_text]; [eco_count]"

# Setup repair sizes cells only: with buffers it spent 300 cells and more on
# paths that the trunks' sizes mend. The arm's repeaters are freed for it
# and legalized after, where a new size no longer fits.
set masters [dict create]
dict for {name inst} $sizable {
  dict set masters $name [[$inst getMaster] getName]
  $inst setPlacementStatus PLACED
}
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_last_gasp
set resized 0
dict for {name inst} $sizable {
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    incr resized
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
puts "revb: after setup repair: [worst_text]; [eco_count]; $resized of revision A's repeaters in the arm resized"
# Hold takes the kit's delay cells, which the flow keeps out elsewhere
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
puts "revb: after repair: [worst_text]; [eco_count]"
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3
report_checks -path_delay min -fields {slew cap fanout} -digits 1 -group_path_count 3

unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $built_nets]
unset_dont_touch [get_cells $built_cells]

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
estimate_parasitics -global_routing
puts "revb: at global route: [worst_text]; [eco_count]"
puts "revb: clock latency, [port_clock_text]"
report_checks -path_delay max -through [get_pins revb_trunk_*/Y] -fields {slew cap fanout} -digits 1

# Port registers' latest clock arrival on each east band leaf
set leaf_of [dict create]
foreach move $clock_moves {
  dict set leaf_of [lindex $move 0] [lindex $move 2]
}
dict for {corner pins} [::clock_arrival::sinks fclk] {
  set mean [::clock_arrival::mean $pins]
  set latest [dict create]
  dict for {pin time} $pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $leaf_of $name]} continue
    set leaf [dict get $leaf_of $name]
    if {![dict exists $latest $leaf] || $time - $mean > [dict get $latest $leaf]} {
      dict set latest $leaf [expr {$time - $mean}]
    }
  }
  puts "revb: $corner, latest port register on each leaf from the mean:[join [lmap {leaf time} $latest { format { %s %+.1f} [string map {clknet_leaf_ "" _fclk ""} $leaf] $time }] ,]"
}
save_stage 6_eco_groute
if {[info exists ::env(REVB_STOP)] && $::env(REVB_STOP) eq "groute"} {
  exit
}

lassign [split $signal_layers -] bottom top
proc route_rounds {} {
  global bottom top report_dir route_rounds
  set left 1e9
  for {set round 0} {$round < $route_rounds} {incr round} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}[pin_access_options] \
      -output_drc $report_dir/revb_drc.rpt -verbose 1
    set handle [open $report_dir/revb_drc.rpt]
    set count [regexp -all {violation type} [read $handle]]
    close $handle
    if {$count == 0 || $count >= $left} break
    set left $count
  }
  return $count
}
set count [route_rounds]
puts "revb: after detailed route: $count router violations; [eco_count]"

# Hold once more on the extracted wires, as the finish stage reads them, so
# that the count of record holds every cell that a real miss needs. Ends
# that meet the margin get no padding here: on run 042's revision A such
# padding took 113 buffers and the finish stage still padded 33 more, where
# without it the finish padded 75. Nets that the router left in violation
# lose their wires in the same session and go back to the global router,
# which spreads them over the gcells around the knot.
extract_wires
global_route -start_incremental
set handle [open $report_dir/revb_drc.rpt]
set knotted [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
close $handle
set rewired 0
foreach item $knotted {
  set name [string range $item 4 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "revb: wires of $rewired nets in violation taken up"

# Revision A's cells that still stand where they stood are held while the
# new buffers are legalized: left free, 22 of them shifted by a site and
# counted as moved. One that the repair resizes is let go.
set pinned [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_places $name]} continue
  if {[dict get $start_places $name] ne [$inst getLocation]} continue
  $inst setPlacementStatus LOCKED
  dict set pinned $name [list $inst [[$inst getMaster] getName]]
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
dict for {name item} $pinned {
  lassign $item inst master
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {name item} $pinned {
  [lindex $item 0] setPlacementStatus PLACED
}
global_route -end_incremental
set count [route_rounds]
set added [lmap inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] || [[$inst getMaster] isFiller]} continue
  set inst
}]
puts "revb: after hold on extracted wires: $count router violations; [worst_text]; [eco_count]"

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
set handle [open $report_dir/revb_changes.rpt w]
puts $handle "link pins moved: $pin_count on $link_pin_layer of the east edge"
puts $handle "port registers moved: [llength $registers]"
puts $handle "pin buffers moved: [llength $pin_cells]"
puts $handle "gates and inverters moved: [dict size $owner]"
puts $handle "buffers and inverters removed: [expr {[llength $removed_names] + $tree_removed}]"
puts $handle "trunk repeaters added: [llength $trunk_cells]"
puts $handle "cells added, trunks and repair: [llength $added]"
puts $handle "added and moved: [eco_count]"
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
