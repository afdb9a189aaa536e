# -----------------------------------------------------------------------------
# cts.tcl
# Clock tree stage: tree, SRAM clock pins, timing repair
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/reports.tcl

load_stage 3_place
estimate_parasitics -placement

# Clock port that a net traces back to through buffers alone, or "" (through
# an inverter, a gate or none)
proc clock_port_of {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SRAM clock pins come off the clock before the tree: built with them, the
# tree gives the SRAMs a branch of their own that arrives apart from the
# registers that they feed.
set sram_clock_pins {}
foreach inst [insts_of_master $sram_master] {
  set iterm [$inst findITerm $sram_clock_pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend sram_clock_pins $iterm [clock_port_of [$iterm getNet]]
    $iterm disconnect
  }
}

# Tree
if {![hook clock_tree $cts_buffers $cts_root $cts_max_skew {*}$cts_options]} {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root {*}$cts_options
}

# Level-specific leaf sizing right after the tree (the top's east band)
if {[file exists $level_dir/clock_leaves.tcl]} {
  source $level_dir/clock_leaves.tcl
}

# Leaf nets of the tree that no clock gate feeds: nets on the clock pins of
# flops and latches whose drivers trace back to the clock port through
# buffers and inverters alone
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Leaves by the clock port that they carry through buffers alone, so that an
# SRAM hangs on its own clock, uninverted: by distance alone two of the top's
# SRAMs took a leaf of the configuration clock (run 020)
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp $clock_sink_masters [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set port [clock_port_of $net]
      if {$port ne "" && [ungated_leaf $net]} {
        dict set leaves [$net getName] [list $net [$box xCenter] [$box yCenter] $port]
      }
    }
  }
}

# Each SRAM clock pin gets a buffer of its own, a sibling of the nearest
# leaf buffer on the same net and placed beside it, so that the SRAM's long
# wire hangs on its own buffer and slows neither that net nor its leaves
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set count 0
foreach {iterm sram_port} $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_x leaf_y leaf_port
    if {$leaf_port ne $sram_port} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of clock $sram_port for [[$iterm getInst] getName]/$sram_clock_pin"
  }
  set leaf_driver ""
  foreach pin [$best getITerms] {
    if {[$pin isOutputSignal]} {
      set leaf_driver [$pin getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]

  # A level may hang its SRAMs some levels up the tree, so that they launch
  # their read data early
  set levels [expr {[info exists sram_clock_lead_levels] ? $sram_clock_lead_levels : 0}]
  for {set level 0} {$level < $levels} {incr level} {
    set upper "NULL"
    foreach pin [$parent getITerms] {
      if {[$pin isOutputSignal]} {
        set upper [$pin getInst]
      }
    }
    if {$upper eq "NULL" || ![regexp {^BUF} [[$upper getMaster] getName]]} {
      break
    }
    set parent [[$upper findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "sram_clk_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  set leaf_box [$leaf_driver getBBox]
  $buffer setLocation [$leaf_box xMax] [$leaf_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on sram_clk_%d, beside leaf %s, %.1f um from the pin" \
    [[$iterm getInst] getName] $sram_clock_pin $count [$leaf_driver getName] [microns $best_distance]]
  incr count
}
detailed_placement

# Timing repair behind the tree, with port budgets from the mean arrival
clock_tree_done
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# A level may delay the subtrees whose port registers all arrive early, so
# that repair times their paths with the new arrivals
if {[info exists cts_port_subtrees] && $cts_port_subtrees} {
  source flow/clock_ports.tcl
  set delayed [delay_early_subtrees 0 cts]
  puts "cts: $delayed buffers delay clock subtrees whose port registers arrive early"
  detailed_placement
  estimate_parasitics -placement
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_utilization
report_clock_skew
save_stage 4_cts 1
