# -----------------------------------------------------------------------------
# east_leaves.tcl
# East band clock leaves under revision B's added load
# -----------------------------------------------------------------------------

set limits        {latency_shift 15.0 slew 60.0}
set link_register SDFHx1_ASAP7_75t_L
set added_sinks   512
if {[info exists ::env(EAST_SINKS)] && $::env(EAST_SINKS) ne ""} {
  set added_sinks $::env(EAST_SINKS)
}

source checks/report.tcl

# -----------------------------------------------------------------------------
# Stage and timing
# -----------------------------------------------------------------------------
if {[catch {source flow/common.tcl} message]} {
  result inputs 0 "the flow's settings could not be read: $message"
  finish
}

# Latest stage from the tree on. A stage older than the one before it is left
# from an earlier run of the flow, so the walk stops there.
proc latest_stage {} {
  set found ""
  set previous 0
  foreach stage {4_cts 5_groute 6_route 7_finish} {
    set file $::build_dir/$stage.odb
    if {![file exists $file] || [file mtime $file] < $previous} {
      break
    }
    set found $stage
    set previous [file mtime $file]
  }
  return $found
}

set chosen 0
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
} else {
  set stage [latest_stage]
  set chosen 1
}
if {$stage eq ""} {
  result inputs 0 "no database of $level from the clock tree on ($build_dir/4_cts.odb and later)"
  finish
}
if {![file exists $build_dir/$stage.odb]} {
  result inputs 0 "no database $build_dir/$stage.odb"
  finish
}
if {[stage_number $stage] < 4} {
  result inputs 0 "$stage is before the clock tree"
  finish
}

# The flow may be writing the database now: wait until it has stood still
# for ten seconds, at most five minutes
for {set wait 0} {$wait < 30 && [clock seconds] - [file mtime $build_dir/$stage.odb] < 10} {incr wait} {
  after 10000
}

if {[catch {
  load_stage $stage
  clock_tree_done
  stage_parasitics $stage
} message]} {
  result inputs 0 "$stage could not be timed: $message"
  finish
}
note "east band clock leaves of $level, $stage, SS, mode $::env(SIGNOFF_MODE), propagated clocks"
foreach later {5_groute 6_route 7_finish} {
  if {$chosen && [stage_number $later] > [stage_number $stage] && [file exists $build_dir/$later.odb]} {
    note "$later is older than $stage and is left out"
  }
}

# -----------------------------------------------------------------------------
# Leaves of the east band
# -----------------------------------------------------------------------------
source $level_dir/geometry.tcl

set block    [ord::get_db_block]
set geometry [cluster_geometry]
lassign [dict get $geometry quadrant se] se_x1 se_y1 se_x2 se_y2
lassign [dict get $geometry die] die_x1 die_y1 die_x2 die_y2
lassign [lmap value [list $se_x2 $se_y1 $die_x2 $se_y2] { dbu $value }] band_x1 band_y1 band_x2 band_y2

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver "NULL"
  set sinks 0
  set in_band 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    incr sinks
    set box [[$iterm getInst] getBBox]
    if {[$box xMin] >= $band_x1 && [$box xMax] <= $band_x2 && \
        [$box yMin] >= $band_y1 && [$box yMax] <= $band_y2} {
      incr in_band
    }
  }
  if {!$in_band || $driver eq "NULL"} continue
  dict set leaves [$net getName] [dict create buffer [$driver getName] \
    master [[$driver getMaster] getName] sinks $sinks in_band $in_band]
}
if {![dict size $leaves]} {
  result leaves 0 [format "no clock leaf clocks a register in the east band (x %.1f to %.1f, y %.1f to %.1f um)" \
    $se_x2 $die_x2 $se_y1 $se_y2]
  finish
}

# -----------------------------------------------------------------------------
# Measures
# -----------------------------------------------------------------------------
# Wire capacitance of a net under the parasitics in force, in fF
proc wire_cap {net_name} {
  with_output_to_variable text {
    report_net -digits 4 $net_name
  }
  if {![regexp {Wire capacitance: ([-0-9.e]+)(?:-([-0-9.e]+))?} $text -> low high]} {
    error "no wire capacitance for $net_name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Latest rising arrival and worst slew over the loads of a leaf, in ps
proc leaf_timing {net_name} {
  set latency ""
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$latency eq "" || $arrival > $latency} {
      set latency $arrival
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return [list $latency $slew]
}

# -----------------------------------------------------------------------------
# Added load
# -----------------------------------------------------------------------------
# The link registers are shared out evenly, and the leaves with the fewest
# sinks now take the remainder. Each added sink brings its clock pin and the
# mean wire that a sink of these leaves has now, because the link registers
# stand in the same band rows as the pin registers that the leaves clock.
if {[catch {
  set pin_cap [get_property [lindex [get_lib_pins */$link_register/CLK] 0] capacitance]
  set wire_total 0.0
  set sink_total 0
  set band_total 0
  dict for {name leaf} $leaves {
    dict set leaves $name wire [wire_cap $name]
    set wire_total [expr {$wire_total + [dict get $leaves $name wire]}]
    incr sink_total [dict get $leaf sinks]
    incr band_total [dict get $leaf in_band]
  }
  set wire_per_sink [expr {$wire_total / max(1, $sink_total)}]
} message]} {
  result inputs 0 "the added load could not be found: $message"
  finish
}

set count [dict size $leaves]
set order [lsort -command {apply {{a b} {
  upvar leaves leaves
  expr {[dict get $leaves $a sinks] - [dict get $leaves $b sinks]}
}}} [dict keys $leaves]]
set index 0
foreach name $order {
  set added [expr {$added_sinks / $count + ($index < $added_sinks % $count ? 1 : 0)}]
  dict set leaves $name added $added
  dict set leaves $name added_cap [expr {$added * ($pin_cap + $wire_per_sink)}]
  incr index
}
note [format "%d leaves, %d sinks on them now (%d in the band), %.3f fF of wire a sink" \
  $count $sink_total $band_total $wire_per_sink]
note [format "added: %d %s clock pins of %.3f fF, each with %.3f fF of wire, %d or %d a leaf" \
  $added_sinks $link_register $pin_cap $wire_per_sink [expr {$added_sinks / $count}] \
  [expr {($added_sinks + $count - 1) / $count}]]

# -----------------------------------------------------------------------------
# Before and after
# -----------------------------------------------------------------------------
# A load set on a net takes the place of its parasitics, so the leaf is timed
# twice as a lumped load: with its wire now, then with the added load. The
# difference is added to the figures on the stage's own parasitics.
if {[catch {
  dict for {name leaf} $leaves {
    dict set leaves $name before [leaf_timing $name]
  }
  dict for {name leaf} $leaves {
    set_load [dict get $leaf wire] [get_nets $name]
  }
  dict for {name leaf} $leaves {
    dict set leaves $name lumped [leaf_timing $name]
  }
  dict for {name leaf} $leaves {
    set_load [expr {[dict get $leaf wire] + [dict get $leaf added_cap]}] [get_nets $name]
  }
  dict for {name leaf} $leaves {
    dict set leaves $name loaded [leaf_timing $name]
  }
} message]} {
  result inputs 0 "the leaves could not be timed: $message"
  finish
}

note ""
note "latency and slew in ps at the leaf's sinks, before and with the added load"
note [format "%-24s %-20s %5s %4s %5s %7s %8s %8s %6s %6s %6s" leaf buffer sinks band added "fF" \
  latency after shift slew after]
set worst_shift ""
set worst_slew  ""
dict for {name leaf} $leaves {
  lassign [dict get $leaf before] latency slew
  lassign [dict get $leaf lumped] lumped_latency lumped_slew
  lassign [dict get $leaf loaded] loaded_latency loaded_slew
  set shift [expr {$loaded_latency - $lumped_latency}]
  set slew_after [expr {$slew + $loaded_slew - $lumped_slew}]
  dict set leaves $name shift $shift
  dict set leaves $name slew_after $slew_after
  note [format "%-24s %-20s %5d %4d %5d %7.2f %8.1f %8.1f %6.1f %6.1f %6.1f" $name \
    [dict get $leaf master] [dict get $leaf sinks] [dict get $leaf in_band] [dict get $leaf added] \
    [dict get $leaf added_cap] $latency [expr {$latency + $shift}] $shift $slew $slew_after]
  if {$worst_shift eq "" || $shift > [dict get $leaves $worst_shift shift]} {
    set worst_shift $name
  }
  if {$worst_slew eq "" || $slew_after > [dict get $leaves $worst_slew slew_after]} {
    set worst_slew $name
  }
}
note ""

result leaves 1 "$count leaves clock the east band beside the SE quadrant"
set leaf [dict get $leaves $worst_shift]
result latency_shift [expr {[dict get $leaf shift] <= [dict get $limits latency_shift]}] \
  [format "worst %.1f ps at %s (%s, %d sinks added to %d), at most %.0f ps" [dict get $leaf shift] \
    $worst_shift [dict get $leaf master] [dict get $leaf added] [dict get $leaf sinks] \
    [dict get $limits latency_shift]]
set leaf [dict get $leaves $worst_slew]
result slew [expr {[dict get $leaf slew_after] <= [dict get $limits slew]}] \
  [format "worst %.1f ps at the sinks of %s with the added load (%.1f ps before), at most %.0f ps" \
    [dict get $leaf slew_after] $worst_slew [lindex [dict get $leaf before] 1] [dict get $limits slew]]
finish
