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

# -----------------------------------------------------------------------------
# Long nets timed as sign-off's extraction models them
# -----------------------------------------------------------------------------
# Longest straight run of a net on a layer of the model, from its wires once
# routed, else from its global route guides merged along the layer's
# direction: {layer length x1 y1 x2 y2 total}, in um
proc longest_run {net layers} {
  set best [list "" 0.0 0 0 0 0]
  set total 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set items [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $items begin $wire
    while {[$items next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set x1 [microns [$shape xMin]]
      set y1 [microns [$shape yMin]]
      set x2 [microns [$shape xMax]]
      set y2 [microns [$shape yMax]]
      set length [expr {max($x2 - $x1, $y2 - $y1)}]
      set total [expr {$total + $length}]
      if {$layer in $layers && $length > [lindex $best 1]} {
        set best [list $layer $length $x1 $y1 $x2 $y2]
      }
    }
    return [concat $best $total]
  }

  set runs {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      dict lappend runs [list [$layer getName] [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    } else {
      dict lappend runs [list [$layer getName] [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
  }
  dict for {key spans} $runs {
    lassign $key layer low high
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    set middle [microns [expr {($low + $high) / 2}]]
    foreach span [merge_spans $spans] {
      lassign $span start end
      set length [microns [expr {$end - $start}]]
      set total [expr {$total + $length}]
      if {$layer in $layers && $length > [lindex $best 1]} {
        if {$vertical} {
          set best [list $layer $length $middle [microns $start] $middle [microns $end]]
        } else {
          set best [list $layer $length [microns $start] $middle [microns $end] $middle]
        }
      }
    }
  }
  return [concat $best $total]
}

# Union of spans {start end}, sorted
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {[llength $merged] && $start <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
    } else {
      lappend merged [list $start $end]
    }
  }
  return $merged
}

# Length of spans (merged) inside start..end and outside the spans of taken
proc covered_length {spans start end taken} {
  set length 0
  foreach span [merge_spans $spans] {
    lassign $span low high
    set low [expr {max($low, $start)}]
    set high [expr {min($high, $end)}]
    if {$high <= $low} {
      continue
    }
    set length [expr {$length + $high - $low}]
    foreach used $taken {
      lassign $used used_low used_high
      set overlap [expr {min($high, $used_high) - max($low, $used_low)}]
      if {$overlap > 0} {
        set length [expr {$length - $overlap}]
      }
    }
  }
  return $length
}

# Signal wires of the model's layers by track: {layer {track {{start end net} ...}}},
# in database units along the track
proc wire_tracks {layers} {
  set tracks {}
  set items [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    $items begin $wire
    while {[$items next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      if {[[$shape getTechLayer] getDirection] eq "VERTICAL"} {
        set track [expr {([$shape xMin] + [$shape xMax]) / 2}]
        dict lappend tracks [list $layer $track] [list [$shape yMin] [$shape yMax] $name]
      } else {
        set track [expr {([$shape yMin] + [$shape yMax]) / 2}]
        dict lappend tracks [list $layer $track] [list [$shape xMin] [$shape xMax] $name]
      }
    }
  }
  return $tracks
}

# Share of a run that has another net's wire on the track one and two
# pitches to the given side: {first second}
proc neighbour_shares {tracks layer name x1 y1 x2 y2 side} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$tech_layer getPitch]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set track [expr {([dbu $x1] + [dbu $x2]) / 2}]
    set start [dbu $y1]
    set end [dbu $y2]
  } else {
    set track [expr {([dbu $y1] + [dbu $y2]) / 2}]
    set start [dbu $x1]
    set end [dbu $x2]
  }
  set length [expr {max(1, $end - $start)}]
  set taken {}
  set shares {}
  foreach step {1 2} {
    set key [list $layer [expr {$track + $side * $step * $pitch}]]
    set spans {}
    if {[dict exists $tracks $key]} {
      foreach segment [dict get $tracks $key] {
        lassign $segment low high owner
        if {$owner ne $name && $high > $start && $low < $end} {
          lappend spans [list $low $high]
        }
      }
    }
    lappend shares [expr {double([covered_length $spans $start $end $taken]) / $length}]
    set taken [concat $taken [merge_spans $spans]]
  }
  return $shares
}

# Position of a pin or port, given as {pin OBJECT} or {port OBJECT}
proc pin_point {terminal} {
  lassign $terminal kind object
  if {$kind eq "pin"} {
    lassign [[sta::sta_to_db_pin $object] getAvgXY] found x y
    return [list [microns $x] [microns $y]]
  }
  set box [[sta::sta_to_db_port $object] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each net of the level's list gets a lumped model: its longest straight run
# on M6 or M7 is one resistor, with half its ground capacitance and the pins
# near the driver on the near end, and the other half, its coupling and the
# far pins on the far end. Routed, the coupling comes from the wires found on
# the tracks one and two pitches away to each side; before that, a neighbour
# is taken on each adjacent track along the whole run. The rest of the net's
# wire adds its capacitance to the near end and its resistance, at the run's
# rate, in series. The timer then gives the slew at each load and the worst
# setup slack.
proc report_lumped_nets {stage mode} {
  global lumped_wire report_dir
  set resistance_unit [sta::unit_scale resistance]
  set capacitance_unit [sta::unit_scale capacitance]
  set time_unit [sta::unit_scale time]
  set layers [dict keys $lumped_wire]
  set routed [expr {[stage_number $stage] >= 6}]
  if {$routed} {
    set tracks [wire_tracks $layers]
  }

  set rows {}
  foreach net [lumped_nets] {
    lassign [longest_run $net $layers] layer length x1 y1 x2 y2 total
    if {$layer eq ""} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      if {[get_property $pin direction] eq "output"} {
        set driver [list pin $pin]
      } else {
        lappend loads [list pin $pin]
      }
    }
    foreach port [get_ports -quiet -of_objects $sta_net] {
      if {[get_property $port direction] eq "input"} {
        set driver [list port $port]
      } else {
        lappend loads [list port $port]
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }

    # Coupling and ground a side, per um: a neighbour one or two tracks
    # away, or none
    set values [dict get $lumped_wire $layer]
    lassign [dict get $values coupling] near_coupling far_coupling
    lassign [dict get $values ground] near_ground far_ground
    set alone [dict get $values alone]
    set coupling 0.0
    set ground 0.0
    set sides {}
    foreach side {-1 1} {
      if {$routed} {
        lassign [neighbour_shares $tracks $layer [$net getName] $x1 $y1 $x2 $y2 $side] first second
      } else {
        lassign {1.0 0.0} first second
      }
      lappend sides [format %.0f/%.0f [expr {100 * $first}] [expr {100 * $second}]]
      set coupling [expr {$coupling + $length * ($first * $near_coupling + $second * $far_coupling)}]
      set ground [expr {$ground + $length * ($first * $near_ground + $second * $far_ground
                                            + (1.0 - $first - $second) * $alone)}]
    }
    set rest [expr {max(0.0, $total - $length) * 2 * ($near_ground + $near_coupling)}]
    set wire_ohms [expr {[dict get $values resistance] * max($length, $total)}]

    set start [pin_point $driver]
    set near_end [list $x1 $y1]
    set far_end [list $x2 $y2]
    if {[manhattan $start $far_end] < [manhattan $start $near_end]} {
      lassign [list $far_end $near_end] near_end far_end
    }
    set near [expr {$ground / 2 + $rest}]
    set far [expr {$ground / 2 + $coupling}]
    set far_loads {}
    foreach load $loads {
      set cap 0.0
      if {[lindex $load 0] eq "pin"} {
        set cap [get_property [get_property [lindex $load 1] liberty_port] capacitance]
      }
      set point [pin_point $load]
      if {[manhattan $point $far_end] < [manhattan $point $near_end]} {
        set far [expr {$far + $cap}]
        lappend far_loads $load
      } else {
        set near [expr {$near + $cap}]
      }
    }

    set driver_name [get_full_name [lindex $driver 1]]
    sta::set_pi_model -max $driver_name [expr {$near * 1e-15 / $capacitance_unit}] \
      [expr {$wire_ohms / $resistance_unit}] [expr {$far * 1e-15 / $capacitance_unit}]
    foreach load $loads {
      set elmore 0.0
      if {$load in $far_loads} {
        set elmore [expr {$wire_ohms * $far * 1e-15}]
      }
      sta::set_elmore -max $driver_name [get_full_name [lindex $load 1]] [expr {$elmore / $time_unit}]
    }
    lappend rows [list [$net getName] $far_loads $layer $length $wire_ohms $far [join $sides " "]]
  }
  if {![llength $rows]} {
    return
  }

  # Pins over their slew limits with every model in place, as the timer's
  # limit check lists them
  with_output_to_variable limits {
    report_check_types -max_slew -violators
  }
  set violators {}
  foreach row [split $limits "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $row -> pin limit]} {
      dict set violators $pin $limit
    } elseif {[string match *VIOLATED* $row]} {
      error "report_lumped_nets: unread line of the slew check: $row"
    }
  }

  set over 0
  set worst 0.0
  set table {}
  foreach row $rows {
    lassign $row name far_loads layer length wire_ohms far sides
    set slew 0.0
    set flag ""
    foreach load $far_loads {
      set object [lindex $load 1]
      set slew [expr {max($slew, [get_property $object slew_max] * $time_unit / 1e-12)}]
      if {[dict exists $violators [get_full_name $object]]} {
        set flag over
      }
    }
    lappend table [list $slew $name $layer $length $wire_ohms $far $sides $flag]
    set worst [expr {max($worst, $slew)}]
    if {$flag ne ""} {
      incr over
    }
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set line [format "%s %s: lumped model of %d long nets: worst far-end slew %.1f ps, %d nets over the limit (%d pins of all nets), setup WNS %.1f ps" \
    $stage $mode [llength $rows] $worst $over [dict size $violators] $setup]

  with_output_to_variable text {
    puts "=== $stage, mode $mode, long nets as one resistor with the coupling on the far end"
    puts $line
    puts "Neighbours: share of the run (%) with a wire one/two tracks away, each side"
    puts [format "\n%-32s %-5s %8s %8s %8s %-15s %8s" Net Layer "Run um" "R ohm" "Far fF" Neighbours "Slew ps"]
    foreach entry [lsort -real -decreasing -index 0 $table] {
      lassign $entry slew name layer length wire_ohms far sides flag
      puts [format "%-32s %-5s %8.1f %8.0f %8.1f %-15s %8.1f %s" $name $layer $length $wire_ohms $far $sides $slew $flag]
    }
    puts "\n=== Limits with the lumped nets"
    puts $limits
    puts "\n=== Setup, worst paths with the lumped nets"
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  }
  set handle [open $report_dir/${stage}_${mode}_lumped.rpt w]
  puts $handle $text
  close $handle
  puts $line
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

  # Last, since the models stay on their nets. Shift mode's slews are the
  # same, so only the main mode runs it.
  if {[info exists ::lumped_nets_script] && [stage_number $stage] >= 5 && $mode eq "func"} {
    uplevel #0 [list source $::lumped_nets_script]
    report_lumped_nets $stage $mode
  }
}
