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
  }
}

# Skew between neighbour latches, with the derates taken off so that it shows
# the tree alone; run last, since the derates stay off
proc report_fold_skew {} {
  global fold_hi_master fold_lo_master fold_lut_pattern
  if {![info exists fold_hi_master] || !$::clock_tree_built} {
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
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late  1.0 $kind
  }
  puts "\n=== Fold loop, clock skew between neighbour latches, without derates"
  report_leg_skew "LUT leg" $hi $lut
  report_leg_skew "hop leg" $lo $hi
}

# Rising-edge clock arrival at a cell's clock pin, midway between early and
# late, at the slow corner
proc clock_pin_arrival {cell} {
  set scene {}
  if {[llength [sta::scenes]] > 1} {
    set scene [list -scene slow]
  }
  with_output_to_variable text {
    report_arrival {*}$scene [get_pins $cell/CLK]
  }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock skew between launching and capturing latches on the worst paths of a
# leg, from the rising-edge arrivals at both clock pins
proc report_leg_skew {leg from to} {
  with_output_to_variable text {
    report_checks -path_delay max -from $from -to $to -group_path_count 200 \
      -endpoint_path_count 1 -digits 2
  }
  set pairs {}
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set launch $start
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
      lappend pairs $launch $end
    }
  }
  set worst 0.0
  set worst_pair {}
  set count 0
  foreach {launch capture} $pairs {
    set a [clock_pin_arrival $launch]
    set b [clock_pin_arrival $capture]
    if {$a eq "" || $b eq ""} {
      continue
    }
    incr count
    if {abs($a - $b) > $worst} {
      set worst [expr {abs($a - $b)}]
      set worst_pair [list $launch $capture]
    }
  }
  puts [format "%s: clock skew between neighbour latches, worst of %d pairs: %.1f ps (%s)" \
    $leg $count $worst [join $worst_pair " -> "]]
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
  set corners SS
  if {[info exists ::env(LIB_FILES_FAST)] && $::env(LIB_FILES_FAST) ne ""} {
    set corners "SS and FF"
  }
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set tns   [sta::total_negative_slack_cmd max]
  set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $stage $mode [expr {min(0, $setup * 1e12)}] [expr {$tns * 1e12}] [expr {min(0, $hold * 1e12)}]]

  with_output_to_variable text {
    puts "=== $stage, mode $mode, corners $corners, derates 5% (SRAM 10%), uncertainty 25/8 ps"
    report_units
    puts "\n=== Summary"
    puts $line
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
    report_fold_skew
  }
  set handle [open $report_dir/${stage}_$mode.rpt w]
  puts $handle $text
  close $handle

  puts $line
  set handle [open $report_dir/summary.txt a]
  puts $handle $line
  close $handle
}
