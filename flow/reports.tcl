# -----------------------------------------------------------------------------
# reports.tcl
# Timing, fold-loop and utilization reports of a stage
# -----------------------------------------------------------------------------

proc cells_of_master {pattern} {
  return [get_cells -quiet * -filter "ref_name =~ $pattern"]
}

# Fold loop: the LUT leg runs from the high-phase latches (open from the
# rising edge) through the input selects and LUTs to the LUT-output latches;
# the hop leg runs from the low-phase latches (open from the falling edge)
# through the switch boxes to the next tile's high-phase latches.
proc report_fold_legs {} {
  global fold_hi_master fold_lo_master fold_lut_pattern
  if {![info exists fold_hi_master]} {
    return
  }
  set hi  [cells_of_master $fold_hi_master]
  set lo  [cells_of_master $fold_lo_master]
  set lut {}
  foreach cell $lo {
    if {[string match $fold_lut_pattern [get_full_name $cell]]} {
      lappend lut $cell
    }
  }
  puts "fold latches: [llength $hi] high-phase, [llength $lo] low-phase, [llength $lut] at LUT outputs"
  foreach {leg from to} [list "LUT leg" $hi $lut "hop leg" $lo $hi] {
    if {![llength $from] || ![llength $to]} {
      continue
    }
    puts "\n=== Fold loop, $leg: setup"
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
    puts "\n=== Fold loop, $leg: hold"
    report_checks -path_delay min -from $from -to $to -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
    report_leg_skew $leg $from $to
  }
}

# Clock skew between launching and capturing latches on the worst paths of a
# leg, read from the clock network delays of each path
proc report_leg_skew {leg from to} {
  if {!$::clock_tree_built} {
    return
  }
  set worst 0.0
  set count 0
  with_output_to_variable text {
    report_checks -path_delay max -from $from -to $to -group_path_count 200 \
      -endpoint_path_count 1 -format full_clock -digits 2
  }
  set latencies {}
  foreach line [split $text "\n"] {
    if {[regexp {clock network delay \(propagated\)\s+(-?[0-9.]+)} $line -> delay]} {
      lappend latencies $delay
    }
  }
  foreach {launch capture} $latencies {
    set skew [expr {abs($capture - $launch)}]
    set worst [expr {max($worst, $skew)}]
    incr count
  }
  puts [format "%s: clock skew between neighbour latches, worst of %d paths: %.1f ps" $leg $count $worst]
}

proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0.0
  set macros 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set free [expr {$core_area - $macros}]
  puts [format "utilization: core %.0f um2, SRAMs %.0f, cells %.0f, taps %.0f" $core_area $macros $cells $taps]
  puts [format "utilization: %.1f%% of the core (cells, taps and SRAMs), %.1f%% of the rows outside the SRAMs" \
    [expr {100.0 * ($cells + $taps + $macros) / $core_area}] [expr {100.0 * ($cells + $taps) / $free}]]
}

proc report_stage {stage mode} {
  global report_dir
  set file $report_dir/${stage}_$mode.rpt
  set summary {}
  with_output_to_variable text {
    puts "=== $stage, mode $mode, corner SS, derates 5% (SRAM 10%), uncertainty 25/8 ps"
    report_units
    puts "\n=== Summary"
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_tns -min
    report_utilization
    if {$::clock_tree_built} {
      report_clock_skew
    }
    puts "\n=== Setup, worst paths"
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    puts "\n=== Hold, worst paths"
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_fold_legs
    puts "\n=== Limits"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set handle [open $file w]
  puts $handle $text
  close $handle

  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set tns   [sta::total_negative_slack_cmd max]
  set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $stage $mode [expr {min(0, $setup * 1e12)}] [expr {$tns * 1e12}] [expr {min(0, $hold * 1e12)}]]
  puts $line
  set handle [open $report_dir/summary.txt a]
  puts $handle $line
  close $handle
}
