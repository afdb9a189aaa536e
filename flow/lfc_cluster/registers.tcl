# -----------------------------------------------------------------------------
# registers.tcl
# Pin, switch and select registers placed by the data flow
# -----------------------------------------------------------------------------
# The pipeline gives every long hop a register at each end: pin registers in
# the bands beside their pins, global-switch registers in the horizontal arm
# beside the quadrant pin or band that they feed, the select pipeline beside
# the SRAMs that fill it, the fold feed registers beside the quadrants'
# control pins, and the loader and sequencer at the foot of the vertical arm.
# Timing-driven placement
# alone pulls these registers to the middle of their hops (the vertical arm),
# so they are put in their places here and held FIRM through the first global
# placement; the scan stitching releases them before legalization. Each is
# found by tracing the nets from a pin, not by name.

source $level_dir/geometry.tcl

set block    [ord::get_db_block]
set geometry [cluster_geometry]
lassign [dict get $geometry die] die_x1 die_y1 die_x2 die_y2
lassign [dict get $geometry quadrant nw] nw_x1 nw_y1 nw_x2 nw_y2
set south_top [dict get $geometry south_top]
set arm_low   [lindex [dict get $geometry quadrant sw] 3]
set arm_high  $nw_y1
set north_low $nw_y2
set keepout_x [lindex [dict get $geometry keepout] 0]
set sram_top  [microns [[[ord::get_db] findMaster $sram_master] getHeight]]

# Areas {x1 y1 x2 y2} in um
set areas [dict create \
  north [list $die_x1 $north_low $die_x2 $die_y2] \
  west  [list $die_x1 $south_top $band $north_low] \
  east  [list [expr {$die_x2 - $band}] $south_top $die_x2 $north_low] \
  arm   [list $band $arm_low [expr {$die_x2 - $band}] $arm_high] \
  south [list $die_x1 $sram_top $keepout_x $south_top]]

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
proc is_register {inst} {
  return [regexp {^(SDF|DFF)[HL]} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Register that drives a net, through buffers and inverters
proc driving_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Registers that feed a net through at most `levels` gates, over inputs of
# small fanout (so not through a reset or select line)
proc feeding_registers {net levels} {
  if {$net eq "NULL"} {
    return {}
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
    return {}
  }
  if {[is_register $driver]} {
    return [list $driver]
  }
  set found {}
  if {$levels > 0 || [is_repeater $driver]} {
    set next [expr {[is_repeater $driver] ? $levels : $levels - 1}]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
      if {[llength [[$iterm getNet] getITerms]] > 12} continue
      lappend found {*}[feeding_registers [$iterm getNet] $next]
    }
  }
  return $found
}

# Registers whose D a net reaches through at most `levels` gates of small
# fanout
proc loaded_registers {net levels} {
  set found {}
  if {$net eq "NULL" || [llength [$net getITerms]] > 12} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$levels > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[loaded_registers [$output getNet] [expr {$levels - 1}]]
        }
      }
    }
  }
  return $found
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# -----------------------------------------------------------------------------
# Targets: register, area, x, y
# -----------------------------------------------------------------------------
set targets {}
proc aim {inst area x y} {
  global targets
  if {$inst ne "" && ![dict exists $targets [$inst getName]]} {
    dict set targets [$inst getName] [list $inst $area $x $y]
  }
}

set arm_y [expr {($arm_low + $arm_high) / 2.0}]
set arm_centre_x [dict get $geometry arm_centre_x]

# Global-switch registers of the quadrants' gs_in, beside each pin
foreach {name corner orientation} $quadrants {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match gs_in* [[$iterm getMTerm] getName]]} continue
    lassign [iterm_centre $iterm] x y
    aim [driving_register [$iterm getNet]] arm $x $arm_y
  }
}

# Ports: pin registers by their pins, and the switch registers behind the
# output pins in the arm, below the pin for the chip link. A neighbour
# output's switch register takes the other edge's track as well, so at the
# arm's end that track crossed the die in one hop (-204 ps at global route,
# run 015), and at the crossing (run 014) those registers crowded it to 226%
# of what detailed routing can fill. They stand between the two, on their
# own side of the crossing.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    link_* { set area north }
    nbw_*  { set area west }
    nbe_*  { set area east }
    default { continue }
  }
  lassign [pin_centre $bterm] x y
  if {[$bterm getIoType] eq "INPUT"} {
    foreach inst [loaded_registers [$bterm getNet] 1] {
      aim $inst $area $x $y
    }
    continue
  }
  set pin_register [driving_register [$bterm getNet]]
  if {$pin_register eq ""} continue
  aim $pin_register $area $x $y
  set switch_register [lindex [feeding_registers [[$pin_register findITerm D] getNet] 2] 0]
  switch $area {
    north { aim $switch_register arm $x $arm_y }
    west  { aim $switch_register arm [expr {$arm_centre_x - $neighbor_switch_offset}] $arm_y }
    east  { aim $switch_register arm [expr {$arm_centre_x + $neighbor_switch_offset}] $arm_y }
  }
}

# Select pipeline: the registers that each SRAM's read data fills stand
# above the SRAM's read pins, in the south band. Placed beside the switch
# registers instead (run 011), their 1,920 read nets took repeaters every
# 150 um up the 12 um vertical arm and crowded both arms, and the SRAM's
# slow read still missed by 214 ps. From the south band the long hop is the
# select bit on its way into the switch, which has the cycle to itself.
foreach inst [insts_of_master $sram_master] {
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    lassign [iterm_centre $iterm] x y
    foreach register [loaded_registers [$iterm getNet] 2] {
      aim $register south $x $y
    }
  }
}

# Loader and sequencer: their registers take the crossings from the register
# port and drive the fold feed registers, so they stay together at the foot
# of the vertical arm, where the crossings are short and every feed is one
# hop up the arm
set arm_foot_x $arm_centre_x
foreach inst [$block getInsts] {
  foreach unit $south_units {
    if {[string match $unit.* [$inst getName]] && [is_register $inst]} {
      aim $inst south $arm_foot_x $sram_top
    }
  }
}

# The switch's multiplexers stand with their registers: the gates that feed
# only one switch register go beside it, so that the quadrant tracks join it
# in the arm and the select bits make the one long hop from the south band.
# Left free, the placer draws them to the select pipeline and every track
# makes the hop twice.
proc fanin_cone {register levels} {
  set cone {}
  set frontier [list [[$register findITerm D] getNet]]
  for {set level 0} {$level < $levels && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [is_register $driver] || [[$driver getMaster] isBlock]} continue
      # Only gates whose every load lies in the cone so far
      set own 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {$load ne $register && [lsearch -exact $cone $load] < 0} {
          set own 0
        }
      }
      if {!$own || [lsearch -exact $cone $driver] >= 0} continue
      lappend cone $driver
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# The switch registers of the quadrants' gs_in stay below their pins, where
# the hop into the quadrant is short: spread along the arm (run 017) they
# stood up to 340 um from their pins and missed the quadrant's input budget
# by 134 ps. The chip link and neighbour outputs' switch registers keep their
# order along the arm but are spread evenly over its length, so that no
# stretch of the 12 um arm holds more than its share of them.
set arm_items {}
set pinned_items {}
dict for {name target} $targets {
  lassign $target inst area x y
  if {$area ne "arm"} continue
  if {[string match *gs_in* $name]} {
    lappend pinned_items $name
  } else {
    lappend arm_items [list $x $name]
  }
}
set arm_items [lsort -real -index 0 $arm_items]
lassign [dict get $areas arm] arm_x1 arm_y1 arm_x2 arm_y2
set step [expr {($arm_x2 - $arm_x1) / max(1, [llength $arm_items])}]
set rank 0
foreach item $arm_items {
  set name [lindex $item 1]
  lassign [dict get $targets $name] inst area x y
  set x [expr {$arm_x1 + ($rank + 0.5) * $step}]
  dict set targets $name [list $inst $area $x $y]
  incr rank
}

# Each switch register's multiplexer stands beside it
foreach name [concat $pinned_items [lmap item $arm_items { lindex $item 1 }]] {
  lassign [dict get $targets $name] inst area x y
  foreach gate [fanin_cone $inst 4] {
    aim $gate arm $x $y
  }
}

# Fold feed registers: each drives one quadrant's seq_ and ld_ pins, so it
# stands in the arm below them, where the pin hop is short and the hop from
# the foot of the vertical arm has the cycle to itself
foreach {name corner orientation} $quadrants {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match {seq_*} [[$iterm getMTerm] getName]] &&
        ![string match {ld_*} [[$iterm getMTerm] getName]]} continue
    lassign [iterm_centre $iterm] x y
    aim [driving_register [$iterm getNet]] arm $x $arm_y
  }
}

# -----------------------------------------------------------------------------
# Legal sites near each target
# -----------------------------------------------------------------------------
# Rows of each area with the spans that fixed cells (taps, row ends) hold
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {area box} $areas {
  lassign [lmap value $box { dbu $value }] x1 y1 x2 y2
  set rows($area) {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] < $y1 || [$bounds yMax] > $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} continue
    # Clipped to the area, with the start moved onto the row's sites
    set origin [$bounds xMin]
    set start  [expr {$origin + (max(0, $x1 - $origin) + $site_width - 1) / $site_width * $site_width}]
    lappend rows($area) [list [$bounds yMin] $start [expr {min([$bounds xMax], $x2)}] [$row getOrient]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend held([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Nearest free span in a row for a width, or "" if none
proc free_spot {row_y row_x1 row_x2 x width} {
  global held site_width
  set spans [expr {[info exists held($row_y)] ? [lsort -integer -index 0 $held($row_y)] : {}}]
  set best ""
  set start $row_x1
  foreach span [concat $spans [list [list $row_x2 $row_x2]]] {
    lassign $span low high
    set gap_end [expr {min($low, $row_x2)}]
    if {$gap_end - $start >= $width} {
      set spot [expr {max($start, min($x, $gap_end - $width))}]
      set spot [expr {$row_x1 + (($spot - $row_x1) / $site_width) * $site_width}]
      if {$spot < $start} {
        incr spot $site_width
      }
      if {$spot + $width <= $gap_end && ($best eq "" || abs($spot - $x) < abs($best - $x))} {
        set best $spot
      }
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}

set placed 0
dict for {name target} $targets {
  lassign $target inst area x y
  set master [$inst getMaster]
  # Widths of the scan twin, which replaces a plain flop after this step
  if {[regexp {^DFF([HL])QNx([0-9]+)_(.*)$} [$master getName] -> edge size rest]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_$rest]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set width [$master getWidth]
  set x [dbu $x]
  set y [dbu $y]
  set choice ""
  foreach row [lsort -integer -index 0 [lmap row $rows($area) { list [expr {abs([lindex $row 0] - $y)}] {*}$row }]] {
    lassign $row distance row_y row_x1 row_x2 row_orient
    if {$choice ne "" && $distance > [lindex $choice 0]} break
    set spot [free_spot $row_y $row_x1 $row_x2 $x $width]
    if {$spot eq ""} continue
    set cost [expr {$distance + abs($spot - $x)}]
    if {$choice eq "" || $cost < [lindex $choice 0]} {
      set choice [list $cost $row_y $spot $row_orient]
    }
  }
  if {$choice eq ""} {
    error "registers: no room in the $area area for $name"
  }
  lassign $choice cost row_y spot row_orient
  $inst setOrient $row_orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus FIRM
  lappend held($row_y) [list $spot [expr {$spot + $width}]]
  dict incr counts $area
  incr placed
}

puts "registers: $placed registers and switch gates placed by their pins: [join [lmap {area count} $counts { format {%s %d} $area $count }] {, }]"
