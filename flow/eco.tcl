# -----------------------------------------------------------------------------
# eco.tcl
# ECO on the routed database, ahead of finish
# -----------------------------------------------------------------------------

source flow/common.tcl

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# A level's settings.tcl may set any of these first; the port registers'
# settings and the clock procedures come with flow/clock_ports.tcl
source flow/clock_ports.tcl

# Extraction model of each corner, by index into the kit's rules
eco_default eco_rc_models {slow 0 fast 0}

# Threshold recovery: fast and slow flavour of one footprint, the share of
# fast cells to reach, and the setup slack at SS that a cell must keep
eco_default eco_vt_pair    {_ASAP7_75t_SL _ASAP7_75t_L}
eco_default eco_vt_share   0.27
eco_default eco_vt_margin  25

# Sign-off's extraction read setup about 3 ps worse than the flow's, and hold
# on the fold-loop latch paths about 10 ps worse at FF (run 010), so both
# margins clear that gap.
eco_default eco_setup_margin 5
eco_default eco_hold_margin  14

# Clock pins moved to another net of their own tree, where a port register
# lies further than eco_port_spread from the mean arrival (sign-off read
# the worst register of run 010 about 7 ps further out than the flow read
# the routed database). A net is taken within reach of the pin, up to a
# fanout, at most a few times, and only where it gains. Macros short of setup are
# clocked earlier through their own clock buffer, and the registers most
# short of setup, up to a count, later.
eco_default eco_leaf_reach   25
eco_default eco_leaf_fanout  24
eco_default eco_leaf_adds    2
eco_default eco_clock_gain   3
eco_default eco_setup_moves  200
eco_default eco_port_moves   1
eco_default eco_port_subtrees 0

# Delay cells put on the data pins that hold repair leaves: the cell, its
# setup cost at SS (about twice its 8 ps at FF) and at most this many a pin
eco_default eco_delay_cell  BUFx2_ASAP7_75t_L
eco_default eco_delay_cost  20
eco_default eco_delay_limit 3

# Slew repair on the extracted wires, where a level allows new buffers
# anywhere along its nets, with a share of each limit kept in hand. A level
# whose nets cross blocks that no cell may stand on leaves those nets out.
eco_default eco_repair_design 0
eco_default eco_slew_margin   0
eco_default eco_repair_skip_across 0

# Detailed route calls at most, while violations are left
eco_default eco_route_rounds 3

# Long nets whose far-end slew in the routed stage's lumped report (the
# model of sign-off's extraction) reaches this many ps are routed again
# under a rule that keeps their adjacent tracks free; 0 leaves them
eco_default eco_spaced_slew 0
eco_default eco_spaced_rule {}

# Rounds of the ECO's route in all: each round after the first extracts the
# routed wires again, since the route moves other wires next to the long
# nets, and spaces the nets that now reach eco_spaced_slew, repairs slew
# where the level allows, and sizes the cells of paths short of setup with
# the long nets lumped as sign-off models them
eco_default eco_spaced_rounds 1
eco_default eco_round_setup_margin $eco_setup_margin

# Threshold swaps on the final wires, toward the same margin: a swap keeps
# the footprint, so the route stands
eco_default eco_final_vt_swap 0

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
# Parasitics of the routed wires, extracted and read for each corner on its
# own, as sign-off reads them
proc extract_corners {} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {![info exists ::env(LIB_FILES_FAST)] || $::env(LIB_FILES_FAST) eq ""} {
    extract_wires
    return
  }
  foreach {corner model} $::eco_rc_models {
    set spef $::build_dir/6_eco_$corner.spef
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $rules -allow_connection_faults
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# Standard cells, and those of the fast flavour: {total fast}
proc vt_count {} {
  set fast_suffix [lindex $::eco_vt_pair 0]
  set total 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getName] eq $::env(TAP_CELL)} {
      continue
    }
    incr total
    if {[string match *$fast_suffix [$master getName]]} {
      incr fast
    }
  }
  return [list $total $fast]
}

proc vt_share_text {} {
  lassign [vt_count] total fast
  return [format "%d of %d cells (%.1f%%)" $fast $total [expr {100.0 * $fast / max(1, $total)}]]
}

# Worst slacks and the share, for the log and the report
proc eco_state {} {
  return [format "setup WNS %.1f ps, hold WNS %.1f ps, SLVT %s" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [vt_share_text]]
}

# Worst setup slack through a cell, at its outputs; a cell on no timed path
# has all the slack there is
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Fast cells to their slow twins, those with the most slack first, until the
# share is reached. Each cell's slack is read again just before its swap, so
# that earlier swaps on the same path count.
proc recover_vt {} {
  global eco_vt_pair eco_vt_share eco_vt_margin
  lassign $eco_vt_pair fast_suffix slow_suffix
  lassign [vt_count] total fast
  set excess [expr {$fast - int(floor($eco_vt_share * $total))}]
  if {$excess <= 0} {
    return 0
  }

  set candidates {}
  foreach cell [get_cells -quiet * -filter "ref_name =~ *$fast_suffix"] {
    set slack [cell_slack $cell]
    if {$slack <= $eco_vt_margin} {
      continue
    }
    set twin [regsub "$fast_suffix\$" [get_property $cell ref_name] $slow_suffix]
    set lib_cell [lindex [get_lib_cells -quiet */$twin] 0]
    if {$lib_cell ne ""} {
      lappend candidates [list $slack $cell $lib_cell]
    }
  }

  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    lassign $candidate - cell lib_cell
    if {[cell_slack $cell] <= $eco_vt_margin} {
      continue
    }
    replace_cell $cell $lib_cell
    incr swapped
  }
  return $swapped
}

# Data pins of registers and latches short of the hold margin
proc hold_short_pins {} {
  set short {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $::eco_hold_margin} {
      lappend short $pin
    }
  }
  return $short
}

# Setup slack that a delay cell in front of a data pin would take from: the
# pin's own, and that of the register's outputs, since a latch passes the
# delay on. A latch that borrows reads 0 at its data pin, so it gets none.
proc setup_room {pin} {
  set room [get_property $pin slack_max]
  if {$room eq ""} {
    set room 1e30
  }
  return [expr {min($room, [cell_slack [get_cells -of_objects $pin]])}]
}

# Delay cells in front of data pins that repair left short of the hold
# margin, where setup has room for them. They are kept from later repairs,
# which would take them out again.
proc pad_hold {pins} {
  global eco_delay_cell eco_delay_cost eco_delay_limit eco_hold_margin eco_setup_margin
  set padded 0
  foreach pin $pins {
    for {set count 0} {$count < $eco_delay_limit} {incr count} {
      if {[get_property $pin slack_min] >= $eco_hold_margin
          || [setup_room $pin] < $eco_setup_margin + $eco_delay_cost} {
        break
      }
      set cell [insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
        -buffer_name eco_hold -net_name eco_hold]
      $cell setDoNotTouch 1
      incr padded
    }
  }
  return $padded
}




proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}



# Nets of the clock trees above the register sinks, each with its root: the
# first driver above it that is no buffer (a clock gate, an inverter or the
# port), so that a pin moved between two of them keeps its gating and
# polarity. Each net's arrival is that at its driver.
proc clock_tree_nets {} {
  global tree_root tree_arrival tree_adds buffer_masters
  set tree_root {}
  set tree_arrival {}
  set tree_adds {}
  set buffer_masters {}
  set ::pin_homes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $::clock_sink_masters [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [clock_iterm $inst]
    if {$iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    set path {}
    while {![dict exists $tree_root [$net getName]]} {
      lappend path $net
      set driver [net_driver $net]
      set input ""
      if {$driver ne "" && [is_buffer [$driver getInst]]} {
        foreach pin [[$driver getInst] getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set input [$pin getNet]
          }
        }
      }
      if {$input eq ""} {
        set root [expr {$driver eq "" ? [$net getName] : [[$driver getInst] getName]}]
        break
      }
      set net $input
    }
    if {[dict exists $tree_root [$net getName]]} {
      set root [dict get $tree_root [$net getName]]
    }
    foreach step $path {
      dict set tree_root [$step getName] $root
    }
  }
  set block [ord::get_db_block]
  dict for {name root} $tree_root {
    set driver [net_driver [$block findNet $name]]
    if {$driver ne ""} {
      set arrival [pin_arrival [iterm_name $driver]]
      if {$arrival ne ""} {
        dict set tree_arrival $name $arrival
      }
    }
  }
}

# Moves a pin to another net, keeping the net it first stood on; returns
# the net it left
proc hang_pin {iterm net_name} {
  global pin_homes
  set old [[$iterm getNet] getName]
  if {![dict exists $pin_homes $iterm]} {
    dict set pin_homes $iterm $old
  }
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet $net_name]
  return $old
}

# Wires of the nets that a moved pin left or joined are destroyed, so that
# the incremental route wires them anew. Moves taken back leave them as
# they were.
proc rewire_moved_pins {} {
  global pin_homes
  set block [ord::get_db_block]
  set nets {}
  dict for {iterm home} $pin_homes {
    set net [[$iterm getNet] getName]
    if {$net ne $home} {
      puts "eco: [iterm_name $iterm] moved from $home to $net"
      dict set nets $home 1
      dict set nets $net 1
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# Hangs a clock pin on a nearby net of the same tree whose driver arrives
# nearer to the target. Returns the net it left, or nothing where none gains
# enough.
proc rehang_pin {iterm target} {
  global tree_root tree_arrival tree_adds eco_leaf_reach eco_leaf_fanout eco_leaf_adds eco_clock_gain
  set block [ord::get_db_block]
  set old [[$iterm getNet] getName]
  if {![dict exists $tree_root $old]} {
    return ""
  }
  set root [dict get $tree_root $old]
  set here [pin_arrival [iterm_name $iterm]]
  if {$here eq "" || ![dict exists $tree_arrival $old]} {
    return ""
  }
  set offset [expr {$here - [dict get $tree_arrival $old]}]
  lassign [inst_center [$iterm getInst]] x y
  set reach [dbu $eco_leaf_reach]
  set best ""
  set best_gap [expr {abs($here - $target) - $eco_clock_gain}]
  dict for {name arrival} $tree_arrival {
    if {$name eq $old || [dict get $tree_root $name] ne $root
        || ([dict exists $tree_adds $name] && [dict get $tree_adds $name] >= $eco_leaf_adds)} {
      continue
    }
    set gap [expr {abs($arrival + $offset - $target)}]
    if {$gap >= $best_gap} {
      continue
    }
    set net [$block findNet $name]
    set pins [$net getITerms]
    if {[llength $pins] > $eco_leaf_fanout} {
      continue
    }
    set near 0
    foreach pin $pins {
      lassign [inst_center [$pin getInst]] pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {$near} {
      set best $name
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    return ""
  }
  dict incr tree_adds $best
  return [hang_pin $iterm $best]
}

# Takes a move back
proc unhang_pin {iterm old} {
  dict incr ::tree_adds [[$iterm getNet] getName] -1
  hang_pin $iterm $old
}




# Port registers that arrive further than the spread from the mean, moved
# to a net at half the spread on their side where setup loses nothing. Hold
# repair follows.
proc even_port_clocks {} {
  global eco_port_spread
  set corner {}
  if {[llength [sta::scenes]] > 1} {
    set corner slow
  }
  set mean [mean_clock_arrival [get_full_name [lindex [all_clocks] 0]] {*}$corner]
  set moved 0
  foreach inst [port_registers] {
    set iterm [clock_iterm $inst]
    set arrival [pin_arrival [iterm_name $iterm]]
    if {$arrival eq "" || abs($arrival - $mean) <= $eco_port_spread} {
      continue
    }
    lassign [timing_state] setup tns
    set side [expr {$arrival > $mean ? 1 : -1}]
    set old [rehang_pin $iterm [expr {$mean + $side * $eco_port_spread / 2.0}]]
    if {$old eq ""} {
      continue
    }
    if {![timing_kept [list $setup $tns -1]]} {
      unhang_pin $iterm $old
    } else {
      incr moved
    }
  }
  return $moved
}





proc data_pin_owner {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return ""
  }
  return $inst
}

# Input of a macro's own clock buffer, which is moved in place of the
# macro's clock pin
proc macro_clock_iterm {inst} {
  set iterm [$inst findITerm $::sram_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [[$iterm getNet] getITerms]] != 2} {
    return ""
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      return $input
    }
  }
  return ""
}

# Macros whose read paths fall short of the setup margin, clocked earlier
# where that gains and costs no other slack; a move that does is taken back
proc macro_clocks {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [macro_clock_iterm $inst]
    if {$iterm eq ""} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set slack [cell_slack $cell]
    if {$slack >= $::eco_setup_margin} {
      continue
    }
    set state [timing_state]
    set here [pin_arrival [iterm_name $iterm]]
    set old [rehang_pin $iterm [expr {$here - ($::eco_setup_margin - $slack) - 2.0}]]
    if {$old eq ""} {
      continue
    }
    if {[cell_slack $cell] <= $slack + 1.0 || ![timing_kept $state]} {
      unhang_pin $iterm $old
    } else {
      incr moved
    }
  }
  return $moved
}

# Registers short of the setup margin, moved to a later net where that
# gains and costs no other slack; a move that does is taken back
proc setup_clocks {} {
  set ends {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $::eco_setup_margin} {
      lappend ends [list $slack $pin]
    }
  }
  set moved 0
  foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$::eco_setup_moves - 1}]] {
    set pin [lindex $end 1]
    set slack [get_property $pin slack_max]
    set inst [data_pin_owner $pin]
    if {$slack >= $::eco_setup_margin || $inst eq "" || [set iterm [clock_iterm $inst]] eq ""} {
      continue
    }
    set state [timing_state]
    set here [pin_arrival [iterm_name $iterm]]
    set old [rehang_pin $iterm [expr {$here + ($::eco_setup_margin - $slack) + 2.0}]]
    if {$old eq ""} {
      continue
    }
    if {[get_property $pin slack_max] <= $slack + 1.0 || ![timing_kept $state]} {
      unhang_pin $iterm $old
    } else {
      incr moved
    }
  }
  return $moved
}

# Detailed route of what changed, run again while violations are left and
# fall. A pin without access point (DRT-1231) can stop it on nets that the
# ECO did not touch: their wires are then destroyed and the route run again.
proc route_changes {drc_report} {
  lassign [split $::signal_layers -] bottom top
  set route [list detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}[pin_access_options] \
    -output_drc $drc_report -verbose 1]
  set left 1e9
  for {set round 0} {$round < $::eco_route_rounds} {incr round} {
    if {[catch {{*}$route} message]} {
      if {![string match *DRT-1231* $message]} {
        error $message
      }
      destroy_unreachable $message
      continue
    }
    set handle [open $drc_report]
    set count [regexp -all {violation type} [read $handle]]
    close $handle
    if {$count == 0 || $count >= $left} {
      break
    }
    set left $count
  }
}

# Nets of the routed stage's lumped report at or over eco_spaced_slew, with
# their slew: {name slew ...}
proc spaced_candidates {report} {
  if {![file exists $report]} {
    error "eco: no lumped report $report"
  }
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set table 0
  foreach line $lines {
    if {[string match "Net *Layer*" $line]} {
      set table 1
      continue
    }
    if {!$table} {
      continue
    }
    if {[string trim $line] eq "" || [string match "===*" $line]} {
      break
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 8 || ![string is double [lindex $fields 7]]} {
      error "eco: unread line of $report: $line"
    }
    if {[lindex $fields 7] >= $::eco_spaced_slew} {
      lappend found [lindex $fields 0] [lindex $fields 7]
    }
  }
  if {!$table} {
    error "eco: no table in $report"
  }
  return $found
}

# Gives the nets the spacing rule and destroys their wires, so that the
# incremental route wires them anew; returns how many
proc space_nets {candidates} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule eco_spaced] eq "NULL"} {
    create_ndr -name eco_spaced {*}$::eco_spaced_rule
  }
  set count 0
  foreach {name slew} $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    assign_ndr -ndr eco_spaced -net $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $name spaced, [format %.1f $slew] ps in the routed stage's lumped report"
    incr count
  }
  return $count
}

# Slew repair on the current parasitics, the nets across blocks left out
# where the level asks
proc repair_slew {} {
  set untouched {}
  if {$::eco_repair_skip_across} {
    uplevel #0 [list source $::lumped_nets_script]
    foreach {net kind} [crossing_nets] {
      if {$kind eq "across" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend untouched $net
      }
    }
  }
  if {$::eco_slew_margin > 0} {
    repair_design -slew_margin $::eco_slew_margin
  } else {
    repair_design
  }
  foreach net $untouched {
    $net setDoNotTouch 0
  }
  if {$::eco_repair_skip_across} {
    puts "eco: slew repair on the extracted wires, [llength $untouched] nets across the quadrants left out"
  }
}

proc destroy_unreachable {message} {
  set block [ord::get_db_block]
  foreach {- name} [regexp -all -inline {No access point for (\S+?)\.?(?:\s|$)} $message] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco: wires of [$net getName] destroyed after DRT-1231"
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# -----------------------------------------------------------------------------
# Load and extract
# -----------------------------------------------------------------------------
load_stage 6_route
clock_tree_done
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_corners

set before [eco_state]
puts "eco: routed database: $before"

global_route -start_incremental

# -----------------------------------------------------------------------------
# Threshold recovery
# -----------------------------------------------------------------------------
set swapped [recover_vt]
puts "eco: $swapped cells swapped to the slow threshold, [vt_share_text]"

# -----------------------------------------------------------------------------
# Port registers' clocks
# -----------------------------------------------------------------------------
set delayed_nets {}
set subtree_buffers [expr {$eco_port_subtrees ? [delay_early_subtrees 1 eco] : 0}]
puts "eco: $subtree_buffers buffers delay clock subtrees whose port registers arrive early"
clock_tree_nets
set port_moves [expr {$eco_port_moves ? [even_port_clocks] : 0}]
puts "eco: $port_moves port registers moved to another clock net"

# -----------------------------------------------------------------------------
# Slew and capacitance on the extracted wires
# -----------------------------------------------------------------------------
if {$eco_repair_design} {
  repair_slew
}

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $eco_setup_margin
set macro_moves [macro_clocks]
set setup_moves [setup_clocks]
puts "eco: $macro_moves macros clocked earlier, $setup_moves registers that miss setup clocked later"
repair_timing -hold -hold_margin $eco_hold_margin

set short [hold_short_pins]
set padded [pad_hold $short]
puts "eco: [llength $short] data pins short of $eco_hold_margin ps hold after repair, $padded delay cells"

# Setup once more around the moved clocks and delay cells, and hold after it
if {$macro_moves || $setup_moves || $padded} {
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Repair may take fast cells again
set swapped_again [recover_vt]
if {$swapped_again} {
  puts "eco: $swapped_again more cells swapped after repair, [vt_share_text]"
}

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------
set rewired [rewire_moved_pins]
foreach name [dict keys $delayed_nets] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: wires of $rewired clock nets destroyed for the route"
set spaced 0
if {$eco_spaced_slew > 0} {
  set spaced [space_nets [spaced_candidates $report_dir/6_route_func_lumped.rpt]]
}
puts "eco: $spaced long nets routed again with their adjacent tracks free"
detailed_placement
global_route -end_incremental
route_changes $report_dir/6_eco_drc.rpt

# -----------------------------------------------------------------------------
# Later rounds
# -----------------------------------------------------------------------------
set later_spaced 0
if {$eco_spaced_rounds > 1} {
  source flow/reports.tcl
}
for {set round 2} {$round <= $eco_spaced_rounds} {incr round} {
  extract_corners
  uplevel #0 [list source $lumped_nets_script]
  report_lumped_nets 6_eco_round$round func
  set candidates [spaced_candidates $report_dir/6_eco_round${round}_func_lumped.rpt]
  global_route -start_incremental
  set spaced_now [space_nets $candidates]
  incr later_spaced $spaced_now
  if {$eco_repair_design} {
    repair_slew
  }
  repair_timing -setup -setup_margin $eco_round_setup_margin -skip_buffering -skip_cell_moves
  repair_timing -hold -hold_margin $eco_hold_margin
  puts "eco: round $round: $spaced_now more long nets spaced, [eco_state] with the long nets lumped"
  detailed_placement
  global_route -end_incremental
  route_changes $report_dir/6_eco_drc.rpt
}

set final_swaps ""
if {$eco_final_vt_swap} {
  extract_corners
  if {$eco_spaced_rounds > 1} {
    report_lumped_nets 6_eco_final func
  }
  set fast_before [lindex [vt_count] 1]
  repair_timing -setup -setup_margin $eco_round_setup_margin -sequence vt_swap
  set final_swaps [expr {[lindex [vt_count] 1] - $fast_before}]
  puts "eco: $final_swaps threshold swaps on the routed wires, [eco_state]"
}

set after [eco_state]
puts "eco: after the ECO, on estimates for the changed nets: $after"

set handle [open $report_dir/6_eco_changes.rpt w]
puts $handle "routed database: $before"
puts $handle "threshold swaps: $swapped, then $swapped_again after repair"
puts $handle "clock pins moved: $port_moves port registers, $macro_moves macros earlier, $setup_moves registers that missed setup later"
puts $handle "hold: [llength $short] data pins short of $eco_hold_margin ps after repair, $padded delay cells ($eco_delay_cell)"
puts $handle "long nets routed again with their adjacent tracks free: $spaced, then $later_spaced in later rounds"
if {$eco_final_vt_swap} {
  puts $handle "threshold swaps on the routed wires: $final_swaps"
}
puts $handle "after the ECO, on estimates for the changed nets: $after"
close $handle

save_stage 6_eco
