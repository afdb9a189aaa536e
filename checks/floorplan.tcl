# -----------------------------------------------------------------------------
# floorplan.tcl
# Floorplan, layer and scan targets of a placed level
# -----------------------------------------------------------------------------
# Reads a level's DEF with the kit's and macros' LEFs (TECH_LEF, CELL_LEFS,
# MACRO_LEFS) and the level's flow settings, and prints one PASS or FAIL line
# an item, then the count. Exit status 1 on any failure, or when a figure
# cannot be measured.
#
#   LEVEL=lfc_cluster DEF=build/lfc_cluster/3_place.def openroad -exit checks/floorplan.tcl
#
# Optional: REPORT (file for the lines), QUADRANT_DEF (the quadrant's placed
# DEF, whose cells and SRAMs count in the top's utilization).

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------
set targets(utilization)      0.57
set targets(utilization_band,lfc_cluster)  0.01
set targets(utilization_band,lfc_quadrant) 0.10
set targets(die_aspect)       1.10
set targets(die_area)         305000.0
set targets(channel)          12.0
set targets(band)             12.0
set targets(share)            0.125
set targets(orientations)     {R0 MX MY R180}
set targets(max_layer,lfc_quadrant) M5
set targets(max_layer,lfc_cluster)  M7
set targets(quadrant_orient)  {u_quad_nw R0 u_quad_ne MY u_quad_sw MX u_quad_se R180}
set targets(sram_channel)     5.0
set targets(fuse_reach)       60.0
set targets(chains,lfc_quadrant) {fclk 4}
set targets(chains,lfc_cluster)  {fclk 4 cclk 1}
set targets(quadrant_chains)  4

set passed 0
set failed 0
set lines {}

proc result {item ok text} {
  global passed failed lines
  if {$ok} {
    incr passed
    set line "PASS $item: $text"
  } else {
    incr failed
    set line "FAIL $item: $text"
  }
  lappend lines $line
  puts $line
}

proc finish {} {
  global passed failed lines
  set closing "$passed passed, $failed failed"
  puts $closing
  if {[info exists ::env(REPORT)]} {
    file mkdir [file dirname $::env(REPORT)]
    set handle [open $::env(REPORT) w]
    puts $handle [join [concat $lines [list $closing]] "\n"]
    close $handle
  }
  exit [expr {$failed ? 1 : 0}]
}

# A measurement that cannot be made fails the check
proc guarded {item script} {
  if {[catch {uplevel 1 $script} message]} {
    result $item 0 "could not be measured ($message)"
  }
}

# -----------------------------------------------------------------------------
# Design and settings
# -----------------------------------------------------------------------------
foreach name {LEVEL DEF TECH_LEF CELL_LEFS MACRO_LEFS} {
  if {![info exists ::env($name)]} {
    result inputs 0 "$name is not set"
    finish
  }
}
set level $::env(LEVEL)
if {![file exists $::env(DEF)]} {
  result inputs 0 "no DEF $::env(DEF)"
  finish
}
if {[catch {source flow/$level/settings.tcl} message]} {
  result settings 0 "flow/$level/settings.tcl: $message"
  finish
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc microns {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 - 1e-6 && $ay1 >= $by1 - 1e-6 && $ax2 <= $bx2 + 1e-6 && $ay2 <= $by2 + 1e-6}]
}
proc some {list} {
  set shown [lrange $list 0 4]
  if {[llength $list] > 5} {
    lappend shown "... [expr {[llength $list] - 5}] more"
  }
  return [join $shown ", "]
}

if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  result inputs 0 "the design could not be read: $message"
  finish
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [box_microns [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# Shapes of a routed wire: {layer x1 y1 x2 y2} in database units, a via
# under its upper layer
proc wire_shapes {wire} {
  set shapes {}
  set walk  [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Routing layer number, M1 = 1
proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set quadrant_insts [lmap inst $macros { expr {[[$inst getMaster] getName] eq "lfc_quadrant" ? $inst : [continue]} }]
set sram_insts     [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $inst : [continue]} }]

# -----------------------------------------------------------------------------
# Utilization over the die
# -----------------------------------------------------------------------------
# Cells, taps and SRAMs over the die; at the top the quadrants count with
# their own cells and SRAMs from the quadrant's placed DEF
proc placed_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

guarded utilization {
  set area [expr {[placed_area $cells] + [placed_area $sram_insts]}]
  set note ""
  if {[llength $quadrant_insts]} {
    set quadrant_def [expr {[info exists ::env(QUADRANT_DEF)] ? $::env(QUADRANT_DEF) : "build/lfc_quadrant/3_place.def"}]
    if {![file exists $quadrant_def]} {
      error "no quadrant DEF $quadrant_def for the quadrants' contents"
    }
    # The quadrant's components: master name and count, read from its DEF
    set handle [open $quadrant_def]
    set inside_components 0
    set quadrant_area 0.0
    while {[gets $handle line] >= 0} {
      if {[string match "COMPONENTS *" $line]} { set inside_components 1 ; continue }
      if {[string match "END COMPONENTS*" $line]} break
      if {$inside_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          error "quadrant cell $master_name has no LEF here"
        }
        if {[string match FILLER* $master_name]} continue
        set quadrant_area [expr {$quadrant_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    close $handle
    set area [expr {$area + [llength $quadrant_insts] * $quadrant_area}]
    set note [format ", with %d quadrants of %.0f um2 each" [llength $quadrant_insts] $quadrant_area]
  }
  # The target holds the die; the quadrant, whose width the die area sets,
  # is only kept within the wide band
  set utilization [expr {$area / ($die_width * $die_height)}]
  set band [expr {$targets(utilization_band,$level)}]
  set low  [expr {$targets(utilization) - $band}]
  set high [expr {$targets(utilization) + $band}]
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the die (%.0f um2 of %.1f x %.1f um%s), target %.0f%%, from %.0f%% to %.0f%%" \
      [expr {100 * $utilization}] $area $die_width $die_height $note \
      [expr {100 * $targets(utilization)}] [expr {100 * $low}] [expr {100 * $high}]]
}

# -----------------------------------------------------------------------------
# Macro orientations
# -----------------------------------------------------------------------------
guarded orientation {
  set wrong {}
  foreach inst $macros {
    if {[$inst getOrient] ni $targets(orientations)} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  foreach {name orient} $targets(quadrant_orient) {
    set inst [$block findInst $name]
    if {$level eq "lfc_cluster" && ($inst eq "NULL" || [$inst getOrient] ne $orient)} {
      lappend wrong "$name [expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}] (wanted $orient)"
    }
  }
  result orientation [expr {![llength $wrong]}] \
    "[llength $macros] macros in R0, MX, MY or R180[expr {[llength $wrong] ? ", wrong: [some $wrong]" : ""}]"
}

# Each SRAM's pin edge (west in R0) faces a channel of rows, not another
# macro or the die's edge
guarded sram_pins {
  set wrong {}
  foreach inst $sram_insts {
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    if {[$inst getOrient] in {R0 MX}} {
      set strip [list [expr {$x1 - $targets(sram_channel)}] $y1 $x1 $y2]
    } else {
      set strip [list $x2 $y1 [expr {$x2 + $targets(sram_channel)}] $y2]
    }
    set blocked [expr {[lindex $strip 0] < $die_x1 || [lindex $strip 2] > $die_x2}]
    foreach other $macros {
      if {$other ne $inst && [overlap $strip [box_microns [$other getBBox]]]} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result sram_pins [expr {![llength $wrong]}] \
    "[llength $sram_insts] SRAMs with [format %.0f $targets(sram_channel)] um free before their pin edge[expr {[llength $wrong] ? ", blocked: [some $wrong]" : ""}]"
}

# -----------------------------------------------------------------------------
# Outline: spine, bands and keep-out of the top
# -----------------------------------------------------------------------------
if {$level eq "lfc_cluster"} {
  guarded die_aspect {
    set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
    result die_aspect [expr {$aspect <= $targets(die_aspect)}] \
      [format "die %.1f x %.1f um, aspect %.2f, near square up to %.2f" \
        $die_width $die_height $aspect $targets(die_aspect)]
  }

  guarded die_area {
    set die_area [expr {$die_width * $die_height}]
    result die_area [expr {$die_area <= $targets(die_area)}] \
      [format "die %.0f um2, at most %.0f um2" $die_area $targets(die_area)]
  }

  guarded channels {
    foreach name {u_quad_nw u_quad_ne u_quad_sw u_quad_se} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no $name"
      }
      set outline($name) [box_microns [$inst getBBox]]
    }
    set widths [list \
      "vertical arm north" [expr {[lindex $outline(u_quad_ne) 0] - [lindex $outline(u_quad_nw) 2]}] \
      "vertical arm south" [expr {[lindex $outline(u_quad_se) 0] - [lindex $outline(u_quad_sw) 2]}] \
      "horizontal arm west" [expr {[lindex $outline(u_quad_nw) 1] - [lindex $outline(u_quad_sw) 3]}] \
      "horizontal arm east" [expr {[lindex $outline(u_quad_ne) 1] - [lindex $outline(u_quad_se) 3]}]]
    set ok 1
    set shown {}
    foreach {name width} $widths {
      set ok [expr {$ok && $width > 0 && $width <= $targets(channel) + 1e-6}]
      lappend shown [format "%s %.3f" $name $width]
    }
    result channels $ok "[join $shown {, }] um, at most [format %.0f $targets(channel)] um"

    set bands [list \
      west  [expr {[lindex $outline(u_quad_nw) 0] - $die_x1}] \
      east  [expr {$die_x2 - [lindex $outline(u_quad_ne) 2]}] \
      north [expr {$die_y2 - [lindex $outline(u_quad_nw) 3]}]]
    set south [expr {[lindex $outline(u_quad_sw) 1] - $die_y1}]
    set ok [expr {abs($south - $targets(share) * $die_height) <= 0.6}]
    set shown [list [format "south %.2f (%.2f wanted)" $south [expr {$targets(share) * $die_height}]]]
    foreach {name width} $bands {
      set ok [expr {$ok && abs($width - $targets(band)) <= 0.1}]
      lappend shown [format "%s %.2f" $name $width]
    }
    result bands $ok "[join $shown {, }] um"
  }

  # Keep-out: one eighth of each side at the south-east corner
  set keepout [list [expr {$die_x2 - $targets(share) * $die_width}] $die_y1 $die_x2 \
    [expr {$die_y1 + $targets(share) * $die_height}]]
  guarded keepout_cells {
    set found {}
    foreach inst [$block getInsts] {
      if {[overlap [box_microns [$inst getBBox]] $keepout]} {
        lappend found [$inst getName]
      }
    }
    result keepout_cells [expr {![llength $found]}] \
      [format "no instance in %.1f %.1f %.1f %.1f[expr {[llength $found] ? ", found: [some $found]" : ""}]" {*}$keepout]
  }

  guarded keepout_wires {
    set found {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      foreach shape [wire_shapes [$net getWire]] {
        lassign $shape layer x1 y1 x2 y2
        if {[overlap [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]] $keepout]} {
          lappend found [$net getName]
          break
        }
      }
    }
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[overlap [box_microns $shape] $keepout]} {
            lappend found "pin [$bterm getName]"
          }
        }
      }
    }
    result keepout_wires [expr {![llength $found]}] \
      "no signal wire or pin in the keep-out[expr {[llength $found] ? ", found: [some $found]" : ""}]"
  }

  guarded keepout_blockages {
    set placement 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [inside $keepout [box_microns [$blockage getBBox]]]} {
        set placement 1
      }
    }
    set missing {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [layer_level $targets(max_layer,$level)]} continue
      set covered 0
      foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer && [inside $keepout [box_microns [$obstruction getBBox]]]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend missing [$layer getName]
      }
    }
    result keepout_blockages [expr {$placement && ![llength $missing]}] \
      "placement blockage [expr {$placement ? "present" : "missing"}], routing blockage [expr {[llength $missing] ? "missing on [join $missing { }]" : "on every signal layer"}]"
  }
}

if {$level eq "lfc_cluster"} {
  # East band beside the SE quadrant, kept sparse for revision B's link
  # registers: cell area over its rows
  guarded east_reserve {
    set quadrant_box [box_microns [[$block findInst u_quad_se] getBBox]]
    set reserve [list [lindex $quadrant_box 2] [lindex $quadrant_box 1] $die_x2 [lindex $quadrant_box 3]]
    set row_area 0.0
    foreach row [$block getRows] {
      set box [box_microns [$row getBBox]]
      if {[overlap $box $reserve]} {
        lassign $box x1 y1 x2 y2
        set row_area [expr {$row_area + (min($x2, [lindex $reserve 2]) - max($x1, [lindex $reserve 0])) * ($y2 - $y1)}]
      }
    }
    set cell_area 0.0
    foreach inst $cells {
      lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
      if {[inside [list $x1 $y1 $x2 $y2] $reserve]} {
        set cell_area [expr {$cell_area + ($x2 - $x1) * ($y2 - $y1)}]
      }
    }
    if {$row_area <= 0} {
      error "no rows beside the SE quadrant"
    }
    set bound [expr {[info exists east_reserve_density] ? $east_reserve_density : 0.40}]
    set density [expr {$cell_area / $row_area}]
    result east_reserve [expr {$density <= $bound}] \
      [format "east band beside the SE quadrant %.1f%% full (%.0f of %.0f um2), at most %.0f%%" \
        [expr {100 * $density}] $cell_area $row_area [expr {100 * $bound}]]
  }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
proc pin_side {bterm} {
  global die_x1 die_y1 die_x2 die_y2
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lassign [box_microns $shape] x1 y1 x2 y2
      if {abs($y2 - $die_y2) < 0.01} { lappend sides north } \
      elseif {abs($y1 - $die_y1) < 0.01} { lappend sides south } \
      elseif {abs($x1 - $die_x1) < 0.01} { lappend sides west } \
      elseif {abs($x2 - $die_x2) < 0.01} { lappend sides east } \
      else { lappend sides inside }
    }
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? $sides : [join $sides +]}]
}

guarded pins {
  set wrong {}
  set counts {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$level eq "lfc_quadrant"} {
      set wanted south
    } elseif {[string match link_* $name]} {
      set wanted north
    } elseif {[string match nbw_* $name]} {
      set wanted west
    } elseif {[string match nbe_* $name]} {
      set wanted east
    } else {
      set wanted south
    }
    set side [pin_side $bterm]
    dict incr counts $side
    if {$side ne $wanted} {
      lappend wrong "$name on $side (wanted $wanted)"
    }
  }
  set shown [lmap {side count} $counts { format "%s %d" $side $count }]
  result pins [expr {![llength $wrong]}] \
    "signal pins by edge: [join $shown {, }][expr {[llength $wrong] ? "; wrong: [some $wrong]" : ""}]"
}

if {$level eq "lfc_cluster"} {
  # fclk enters below the vertical arm; the fuse pins lie beside the keep-out
  guarded pin_places {
    set wrong {}
    set arm_x1 [lindex [box_microns [[$block findInst u_quad_sw] getBBox]] 2]
    set arm_x2 [lindex [box_microns [[$block findInst u_quad_se] getBBox]] 0]
    set keepout_x [lindex $keepout 0]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name ne "fclk" && ![string match fuse_repair* $name]} continue
      lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0}]
      if {$name eq "fclk" && ($x < $arm_x1 || $x > $arm_x2)} {
        lappend wrong [format "fclk at x %.1f, outside the vertical arm %.1f to %.1f" $x $arm_x1 $arm_x2]
      }
      if {$name ne "fclk" && ($x > $keepout_x || $keepout_x - $x > $targets(fuse_reach))} {
        lappend wrong [format "%s at x %.1f, not within %.0f um west of the keep-out" $name $x $targets(fuse_reach)]
      }
    }
    result pin_places [expr {![llength $wrong]}] \
      "fclk below the vertical arm, fuse pins beside the keep-out[expr {[llength $wrong] ? ": [some $wrong]" : ""}]"
  }
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
guarded layers {
  set top [layer_level $targets(max_layer,$level)]
  set wrong {}
  # Signal wires and pins
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      foreach shape [wire_shapes [$net getWire]] {
        set layer [lindex $shape 0]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
          lappend wrong "net [$net getName] on [$layer getName]"
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [expr {$via eq "NULL" ? [[$shape getBlockVia] getTopLayer] : [$via getTopLayer]}]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
          lappend wrong "supply [$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top} {
          lappend wrong "pin [$bterm getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  # Settings of the flow
  if {[info exists signal_layers]} {
    set highest [lindex [split $signal_layers -] end]
    if {[layer_level $highest] > $top} {
      lappend wrong "settings route signals up to $highest"
    }
  }
  # Supply pins on the level's top layer
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  if {$supply_layers ne $targets(max_layer,$level)} {
    lappend wrong "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}] (wanted $targets(max_layer,$level))"
  }
  result layers [expr {![llength $wrong]}] \
    "wires and pins up to $targets(max_layer,$level), supply pins on it[expr {[llength $wrong] ? "; found: [some $wrong]" : ""}]"
}

if {[llength $quadrant_insts]} {
  # The quadrants own M1 to their top layer: no top wire crosses them there
  guarded quadrant_layers {
    set quadrant_top [layer_level $targets(max_layer,lfc_quadrant)]
    set boxes [lmap inst $quadrant_insts { box_microns [$inst getBBox] }]
    set wrong {}
    foreach net [$block getNets] {
      if {[$net getWire] eq "NULL"} continue
      foreach shape [wire_shapes [$net getWire]] {
        lassign $shape layer x1 y1 x2 y2
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $quadrant_top} continue
        set shape_box [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
        foreach box $boxes {
          # Wires end on the quadrants' pins at their edges
          lassign $box bx1 by1 bx2 by2
          if {[overlap $shape_box [list [expr {$bx1 + 0.5}] [expr {$by1 + 0.5}] [expr {$bx2 - 0.5}] [expr {$by2 - 0.5}]]]} {
            lappend wrong "[$net getName] on [$layer getName]"
          }
        }
      }
    }
    set wrong [lsort -unique $wrong]
    result quadrant_layers [expr {![llength $wrong]}] \
      "no top wire over a quadrant below M[expr {$quadrant_top + 1}][expr {[llength $wrong] ? ", found: [some $wrong]" : ""}]"
  }

  guarded quadrant_cells {
    set boxes [lmap inst $quadrant_insts { box_microns [$inst getBBox] }]
    set found {}
    foreach inst $cells {
      foreach box $boxes {
        if {[overlap [box_microns [$inst getBBox]] $box]} {
          lappend found [$inst getName]
        }
      }
    }
    result quadrant_cells [expr {![llength $found]}] \
      "no top cell over a quadrant[expr {[llength $found] ? ", found: [some $found]" : ""}]"
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each scan output is traced back through buffers and inverters, flop by flop
# (SI from the previous flop's output), to a scan input port. At the top,
# chains of the quadrants run from a top port to a quadrant pin and back.
proc driver_of {iterm_or_net} {
  set net $iterm_or_net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list pin $driver]
  }
  return ""
}

proc clock_port {inst} {
  set found [driver_of [[$inst findITerm CLK] getNet]]
  for {set depth 0} {$depth < 64 && [lindex $found 0] eq "pin"} {incr depth} {
    set gate [[lindex $found 1] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set found [driver_of [[$gate findITerm CLK] getNet]]
  }
  return [expr {[lindex $found 0] eq "port" ? [lindex $found 1] : ""}]
}

guarded scan {
  set problems {}
  set sync_pattern [expr {[info exists sync_first_stage] ? $sync_first_stage : "*sync.meta*"}]

  # Flops: scan flops in chains, and no plain flop but the reset synchronizers
  set flops {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master]} {
      dict set flops [$inst getName] $inst
    } elseif {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} {
      lappend problems "plain flop [$inst getName] ($master)"
    }
  }

  set chained {}
  set chain_count 0
  set summary {}
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  foreach port $ports {
    regexp {\[(\d+)\]} $port -> chain
    set members {}
    set found [driver_of [[$block findBTerm $port] getNet]]
    set start ""
    set through_quadrant ""
    while {$found ne ""} {
      lassign $found kind what
      if {$kind eq "port"} {
        set start $what
        break
      }
      set inst [$what getInst]
      set name [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        # A quadrant's chain: its scan_out pin index gives its scan_in pin
        regexp {\[(\d+)\]} [[$what getMTerm] getName] -> inner
        set through_quadrant "$name chain $inner"
        set found [driver_of [[$inst findITerm "scan_in\[$inner\]"] getNet]]
        continue
      }
      if {![dict exists $flops $name]} {
        lappend problems "$port reaches [$inst getName], no scan flop"
        break
      }
      if {[dict exists $chained $name]} {
        lappend problems "$name in two chains or a loop"
        break
      }
      dict set chained $name $chain
      set members [linsert $members 0 $inst]
      set found [driver_of [[$inst findITerm SI] getNet]]
    }
    if {$start ne "scan_in\[$chain\]"} {
      lappend problems "$port traces back to '[expr {$start eq "" ? "no port" : $start}]'"
      continue
    }
    incr chain_count
    if {$through_quadrant ne ""} {
      set quadrant_index [lsearch {u_quad_nw u_quad_ne u_quad_sw u_quad_se} [lindex $through_quadrant 0]]
      set wanted [expr {$targets(quadrant_chains) * $quadrant_index + [lindex $through_quadrant 2]}]
      if {[llength $members] || $wanted != $chain} {
        lappend problems "$port runs through $through_quadrant with [llength $members] top flops"
      }
      lappend summary "$chain:quadrant"
      continue
    }
    if {![llength $members]} {
      lappend problems "$port has no flops"
      continue
    }

    # One clock domain; falling-edge flops first; no end on a synchronizer
    set clocks [lsort -unique [lmap inst $members { clock_port $inst }]]
    if {[llength $clocks] != 1 || $clocks eq ""} {
      lappend problems "$port mixes clocks '[join $clocks {', '}]'"
    }
    set edges [join [lmap inst $members { string index [[$inst getMaster] getName] 3 }] ""]
    if {![regexp {^L*H*$} $edges]} {
      lappend problems "$port has rising-edge flops ahead of falling-edge ones"
    }
    if {[string match $sync_pattern [[lindex $members end] getName]]} {
      lappend problems "$port ends on the synchronizer stage [[lindex $members end] getName]"
    }
    dict incr domains [lindex $clocks 0]
    lappend summary "$chain:[lindex $clocks 0]:[llength $members]"
  }

  set loose [lmap name [dict keys $flops] { expr {[dict exists $chained $name] ? [continue] : $name} }]
  if {[llength $loose]} {
    lappend problems "[llength $loose] scan flops in no chain, such as [some $loose]"
  }
  foreach {clock count} $targets(chains,$level) {
    set have [expr {[info exists domains] && [dict exists $domains $clock] ? [dict get $domains $clock] : 0}]
    if {$have != $count} {
      lappend problems "$have chains on $clock, wanted $count"
    }
  }
  result scan [expr {![llength $problems]}] \
    "[dict size $flops] scan flops in $chain_count chains ([join $summary { }])[expr {[llength $problems] ? "; [some $problems]" : ""}]"
}

finish
