# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of a level with its hardened blocks
# -----------------------------------------------------------------------------
# One mode and one corner a session. Setup is judged at SS and hold at FF;
# the other side is reported. Skew, duty and the neighbour latches are judged
# in the functional mode at SS. The annotated parasitics must cover every
# driver. Exit status 1 on a failure or when the design cannot be timed.

set skew_limits {lfc_quadrant 60.0 lfc_cluster 120.0}
set block_skew_limit 60.0
set duty_limit  25.0
set latch_limit 25.0
set sink_masters {^(SDF[HL]|DFF|DHL|DLL)}
set tile_pattern {^.*?g_row\[[0-9]+\]\.u_row\.(?:g_site|g_end_latch)\[[0-9]+\]}
set path_count 5

set passed 0
set failed 0
proc result {item ok text} {
  global passed failed
  if {$ok} { incr passed ; puts "PASS $item: $text" } else { incr failed ; puts "FAIL $item: $text" }
}
proc note {text} {
  puts "NOTE $text"
}
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

foreach name {LEVEL NETLISTS SPEF LIB_FILES SDC_FILE SIGNOFF_MODE CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result inputs 0 "$name is not set"
    finish
  }
}
set level  $::env(LEVEL)
set mode   $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set blocks {}
if {[info exists ::env(BLOCK_SPEFS)]} {
  set blocks $::env(BLOCK_SPEFS)
}
foreach file [concat $::env(NETLISTS) $::env(SPEF) [dict values $blocks] $::env(SDC_FILE)] {
  if {![file readable $file]} {
    result inputs 0 "no $file"
    finish
  }
}

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------
# The parasitics are read before the constraints, so that the port budgets
# count from the mean clock arrival on the extracted tree. The top's file is
# then read again, because a load set after it was read is timed without it.
if {[catch {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $level

  set instances {}
  dict for {module spef} $blocks {
    set copies [get_cells -quiet * -filter "ref_name == $module"]
    if {![llength $copies]} {
      error "no instance of $module in $level"
    }
    foreach cell $copies {
      dict set instances [get_full_name $cell] $spef
    }
  }

  dict for {instance spef} $instances {
    read_spef -path $instance $spef
  }
  read_spef $::env(SPEF)

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Each copy keeps the quadrant's own exceptions: its static fuse pins
  # have no hold, and in function mode its repair settings no setup
  dict for {instance spef} $instances {
    set_false_path -hold -through [get_pins $instance/fuse_repair*]
    if {$mode eq "func"} {
      set repair_settings [get_cells -quiet $instance/*.u_row.site_shift*]
      if {![llength $repair_settings]} {
        error "no repair setting registers in $instance"
      }
      set_false_path -setup -from $repair_settings
    }
  }
  read_spef $::env(SPEF)
} message]} {
  result inputs 0 "the design could not be timed: $message"
  finish
}

set report [open $::env(REPORT) w]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set setup     [expr {[worst_slack -max] + 0.0}]
set setup_tns [total_negative_slack -max]
set hold      [expr {[worst_slack -min] + 0.0}]
set hold_tns  [total_negative_slack -min]
set summary [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $level $mode $corner [expr {min(0, $setup)}] $setup_tns [expr {min(0, $hold)}] $hold_tns]
note $summary
puts $report "$level, mode $mode, corner $corner, flat over [llength [dict keys $instances]] block copies"
puts $report $summary

switch $corner {
  SS {
    result setup-$mode [expr {$setup >= 0}] \
      [format "worst slack %.2f ps, TNS %.1f ps at SS" $setup $setup_tns]
  }
  FF {
    result hold-$mode [expr {$hold >= 0}] \
      [format "worst slack %.2f ps, TNS %.1f ps at FF" $hold $hold_tns]
  }
}

with_output_to_variable text {
  puts "\n=== Setup, worst paths"
  report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1
  puts "\n=== Hold, worst paths"
  report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout} -digits 1
}
puts $report $text

# -----------------------------------------------------------------------------
# Paths across block edges
# -----------------------------------------------------------------------------
# Every path through a pin of a block copy, in either direction
proc worst_of {text} {
  if {[regexp {Startpoint: (\S+).*?Endpoint: (\S+).*?(-?[0-9.]+)\s+slack \((?:VIOLATED|MET)\)} \
      $text -> start end slack]} {
    return [format "%.1f ps (%s to %s)" $slack $start $end]
  }
  return "none"
}

foreach instance [lsort [dict keys $instances]] {
  set pins [get_pins $instance/*]
  with_output_to_variable setup_text {
    report_checks -path_delay max -through $pins -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
  }
  with_output_to_variable hold_text {
    report_checks -path_delay min -through $pins -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
  }
  note "across $instance: setup [worst_of $setup_text], hold [worst_of $hold_text]"
  puts $report "\n=== Setup across the edge of $instance"
  puts $report $setup_text
  puts $report "\n=== Hold across the edge of $instance"
  puts $report $hold_text
}

# -----------------------------------------------------------------------------
# Skew, duty and neighbour latches
# -----------------------------------------------------------------------------
# Each edge's spread over the fclk registers and latches that use it, the
# falling edge half a period back, midway between early and late: a
# rising-edge flop uses the rise, a falling-edge flop the fall and a latch
# both. Then the duty of every sink of the falling edge, and each edge's
# difference between a high latch and every latch of another tile that
# reaches it. Judged in the functional mode at SS.
set judged [expr {$mode eq "func" && $corner eq "SS"}]
proc judge {item ok text} {
  if {$::judged} {
    result $item $ok $text
  } else {
    note "$item: $text"
  }
}

if {[catch {
  set half [expr {[get_property [get_clocks fclk] period] / 2.0}]
  set sinks [dict create]
  set arrivals [dict create]
  set skipped 0
  set unclocked 0
  foreach pin [all_registers -clock fclk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp $sink_masters $master]} {
      incr skipped
      continue
    }
    set used rise
    if {[regexp {^D[HL]L} $master]} {
      set used {rise fall}
    } elseif {[regexp {^(SDF|DFF)L} $master]} {
      set used fall
    }
    set edges {}
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        break
      }
      lappend edges [expr {($early + $late) / 2.0}]
    }
    if {[llength $edges] < 2} {
      incr unclocked
      continue
    }
    lassign $edges rise fall
    set fall [expr {$fall - $half}]
    set name [get_full_name $pin]
    set head [lindex [split $name /] 0]
    set group [expr {[dict exists $instances $head] ? $head : $level}]
    dict lappend sinks $group [list $name $rise $fall $used]
    dict set arrivals $name [list $rise $fall]
  }
  if {![dict size $sinks]} {
    error "no fclk register has an arrival"
  }
} message]} {
  result skew 0 "could not be measured ($message)"
  result duty 0 "could not be measured ($message)"
  result neighbours 0 "could not be measured ($message)"
  close $report
  finish
}

puts $report "\n=== Skew of fclk at the registers and latches, $corner"

# Spread of one edge over the sinks of a list that use it, as {spread text}
proc spread {list index edge} {
  set used {}
  foreach sink $list {
    if {$edge in [lindex $sink 3]} {
      lappend used $sink
    }
  }
  if {![llength $used]} {
    return [list 0.0 "$edge at no sink"]
  }
  set sorted [lsort -real -index $index $used]
  lassign [lindex $sorted 0] low_pin
  lassign [lindex $sorted end] high_pin
  set low  [lindex $sorted 0 $index]
  set high [lindex $sorted end $index]
  return [list [expr {$high - $low}] \
    [format "%s at %d from %.1f (%s) to %.1f ps (%s), spread %.1f ps" $edge [llength $used] \
      $low $low_pin $high $high_pin [expr {$high - $low}]]]
}

set all {}
foreach group [lsort [dict keys $sinks]] {
  set list [dict get $sinks $group]
  set all [concat $all $list]
  lassign [spread $list 1 rise] rise_spread rise_text
  lassign [spread $list 2 fall] fall_spread fall_text
  set text [format "%d registers and latches; %s; %s" [llength $list] $rise_text $fall_text]
  puts $report "$group: $text"
  if {$group ne $level} {
    judge skew-$group [expr {max($rise_spread, $fall_spread) <= $block_skew_limit}] \
      [format "%s; at most %.0f ps each" $text $block_skew_limit]
  }
}
lassign [spread $all 1 rise] rise_spread rise_text
lassign [spread $all 2 fall] fall_spread fall_text
set limit [dict get $skew_limits $level]
set text [format "%d fclk registers and latches; %s; %s" [llength $all] $rise_text $fall_text]
puts $report "all: $text"
puts $report "left out: $skipped clock pins of other cells (clock gates, SRAMs), $unclocked without an arrival"
judge skew [expr {max($rise_spread, $fall_spread) <= $limit && $unclocked == 0}] \
  [format "%s; at most %.0f ps each%s" $text $limit \
    [expr {$unclocked ? ", $unclocked registers without an arrival" : ""}]]

# Falling arrival less half a period, less the rising arrival, at the sinks
# of the falling edge
if {[catch {
  set duties {}
  foreach sink $all {
    lassign $sink name rise fall used
    if {"fall" in $used} {
      lappend duties [list $name [expr {$fall - $rise}]]
    }
  }
  if {![llength $duties]} {
    error "no sink of the falling edge"
  }
  set duties [lsort -real -index 1 $duties]
  set over 0
  foreach entry $duties {
    if {abs([lindex $entry 1]) > $duty_limit} {
      incr over
    }
  }
  set text [format "falling less rising arrival at %d from %.1f (%s) to %.1f ps (%s), %d over, at most %.0f ps either way" \
    [llength $duties] [lindex $duties 0 1] [lindex $duties 0 0] [lindex $duties end 1] [lindex $duties end 0] $over $duty_limit]
  puts $report "duty: $text"
  judge duty [expr {$over == 0 && $unclocked == 0}] $text
} message]} {
  result duty 0 "could not be measured ($message)"
}

# Pairs of a tile's high latch and a latch of another tile that reaches it
if {$judged && [catch {
  set pairs [dict create]
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ DHL*"] {
    set name [get_full_name $cell]
    if {![regexp $tile_pattern $name capture_tile] || ![dict exists $arrivals $name/CLK]} continue
    lassign [dict get $arrivals $name/CLK] capture_rise capture_fall
    set head [lindex [split $name /] 0]
    set group [expr {[dict exists $instances $head] ? $head : $level}]
    foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -only_cells] {
      if {![regexp {^D[HL]L} [get_property $start ref_name]]} continue
      set start_name [get_full_name $start]
      if {![regexp $tile_pattern $start_name launch_tile] || $launch_tile eq $capture_tile} continue
      if {![dict exists $arrivals $start_name/CLK]} {
        error "no arrival at $start_name/CLK"
      }
      lassign [dict get $arrivals $start_name/CLK] launch_rise launch_fall
      set value [expr {max(abs($capture_rise - $launch_rise), abs($capture_fall - $launch_fall))}]
      dict lappend pairs $group [list $value "$start_name to $name"]
    }
  }
  if {![dict size $pairs]} {
    error "no latch pair between tiles"
  }
  foreach group [lsort [dict keys $pairs]] {
    set list [lsort -real -index 0 [dict get $pairs $group]]
    set over 0
    foreach entry $list {
      if {[lindex $entry 0] > $latch_limit} {
        incr over
      }
    }
    set text [format "%d latch pairs between tiles, worst %.1f ps (%s), %d over, at most %.0f ps on each edge" \
      [llength $list] [lindex $list end 0] [lindex $list end 1] $over $latch_limit]
    puts $report "neighbours of $group: $text"
    judge [expr {$group eq $level ? "neighbours" : "neighbours-$group"}] [expr {$over == 0}] $text
  }
} message]} {
  result neighbours 0 "could not be measured ($message)"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A driver whose net reaches no other pin needs none (unused SRAM outputs).
# A name that cannot be looked up counts as loaded.
proc has_load {name} {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    return 1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    return 0
  }
  set others [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  return [expr {[llength $others] > 1}]
}

with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
puts $report "\n=== Parasitic annotation"
puts $report $text
if {[regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} \
      $text -> count names partial]} {
  set missing 0
  foreach name [split [string trim $names] "\n"] {
    if {[has_load [string trim $name]]} {
      incr missing
    }
  }
  result parasitics [expr {$missing == 0 && $partial == 0}] \
    "$missing loaded drivers without parasitics, $partial with them in part, [expr {$count - $missing}] drive no load"
} else {
  result parasitics 0 "the annotation could not be counted"
}

close $report
finish
