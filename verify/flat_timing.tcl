# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of a level with its hardened blocks
# -----------------------------------------------------------------------------
# One mode and one corner a session. Setup is judged at SS and hold at FF;
# the other side is reported. Skew is judged in the functional mode at SS, as
# the spread of the active-edge arrival over every fclk register and latch,
# midway between early and late. The annotated parasitics must cover every
# driver. Exit status 1 on a failure or when the design cannot be timed.

set skew_limits {lfc_quadrant 60.0 lfc_cluster 120.0}
set block_skew_limit 60.0
set sink_masters {^(SDF[HL]|DFF|DHL|DLL)}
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
# Skew
# -----------------------------------------------------------------------------
# A falling-edge register or a low latch counts half a period back, so that
# every active edge is measured against its own ideal time.
if {[catch {
  set clock [get_clocks fclk]
  set half [expr {[get_property $clock period] / 2.0}]
  set arrivals [dict create]
  set skipped 0
  set unclocked 0
  foreach {edge pins} [list rise [all_registers -rise_clock fclk -clock_pins] \
                            fall [all_registers -fall_clock fclk -clock_pins]] {
    set shift [expr {$edge eq "fall" ? $half : 0.0}]
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {![regexp $sink_masters [get_property $cell ref_name]]} {
        incr skipped
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        incr unclocked
        continue
      }
      set name [get_full_name $pin]
      set head [lindex [split $name /] 0]
      set group [expr {[dict exists $instances $head] ? $head : $level}]
      dict lappend arrivals $group [list [expr {($early + $late) / 2.0 - $shift}] $name]
    }
  }
  if {![dict size $arrivals]} {
    error "no fclk register has an arrival"
  }

  puts $report "\n=== Skew of fclk at the registers and latches, $corner"
  set all {}
  foreach group [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $group]]
    set all [concat $all $sorted]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set spread [expr {$high - $low}]
    set text [format "%d registers from %.1f ps (%s) to %.1f ps (%s), spread %.1f ps" \
      [llength $sorted] $low $low_pin $high $high_pin $spread]
    puts $report "$group: $text"
    if {$group ne $level} {
      if {$mode eq "func" && $corner eq "SS"} {
        result skew-$group [expr {$spread <= $block_skew_limit}] \
          [format "%s, at most %.0f ps" $text $block_skew_limit]
      } else {
        note "skew of $group: $text"
      }
    }
  }
  set sorted [lsort -real -index 0 $all]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set spread [expr {$high - $low}]
  set limit [dict get $skew_limits $level]
  set text [format "%d fclk registers and latches from %.1f ps (%s) to %.1f ps (%s), spread %.1f ps" \
    [llength $sorted] $low $low_pin $high $high_pin $spread]
  puts $report "all: $text"
  puts $report "left out: $skipped clock pins of other cells (clock gates, SRAMs), $unclocked without an arrival"
  if {$mode eq "func" && $corner eq "SS"} {
    result skew [expr {$spread <= $limit && $unclocked == 0}] \
      [format "%s, at most %.0f ps%s" $text $limit \
        [expr {$unclocked ? ", $unclocked registers without an arrival" : ""}]]
  } else {
    note "skew: $text"
  }
} message]} {
  result skew 0 "could not be measured ($message)"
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
