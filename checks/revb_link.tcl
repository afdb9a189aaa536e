# -----------------------------------------------------------------------------
# revb_link.tcl
# Revision B chip link: pin plan, budgets, clock arrivals
# -----------------------------------------------------------------------------

set link_layer      M4
set expected_budget 417.0
set arrival_band    30.0
set pin_count       256

source checks/report.tcl

# -----------------------------------------------------------------------------
# Database and timing
# -----------------------------------------------------------------------------
set stage 7_finish
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
if {[catch {source flow/common.tcl} message]} {
  result inputs 0 "the flow's settings could not be read: $message"
  finish
}
if {![file exists $build_dir/$stage.odb]} {
  result inputs 0 "no database $build_dir/$stage.odb"
  finish
}
if {[catch {
  load_stage $stage
  clock_tree_done
  stage_parasitics $stage
} message]} {
  result inputs 0 "$stage could not be timed: $message"
  finish
}
note "chip link of $build_dir/$stage.odb, SS, mode $::env(SIGNOFF_MODE), constraints $::env(SDC_FILE)"

source $level_dir/geometry.tcl
set block    [ord::get_db_block]
set geometry [cluster_geometry]
lassign [dict get $geometry die] die_x1 die_y1 die_x2 die_y2
lassign [dict get $geometry keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set nb_low [expr {[dict get $geometry arm_centre_y] - $nb_pin_window / 2.0}]

# -----------------------------------------------------------------------------
# Pin plan
# -----------------------------------------------------------------------------
# Every link pin on the east edge on M4, between the keep-out and the nbe_
# window, in the order link_in[j], link_out[j] from the north
set misplaced {}
set order {}
for {set j 0} {$j < $pin_count} {incr j} {
  foreach name [list "link_in\[$j\]" "link_out\[$j\]"] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend misplaced "$name missing"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      lappend misplaced "$name has [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$layer ne $link_layer || [$box xMax] != [dbu $die_x2] || $y <= $keepout_y2 || $y >= $nb_low} {
      lappend misplaced [format "%s on %s at (%.3f, %.3f)" $name $layer [microns [$box xMax]] $y]
    }
    lappend order [list $name $y]
  }
}
result pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? \
  "[llength $misplaced] of [expr {2 * $pin_count}] pins off the east edge span: [lrange $misplaced 0 4]" : \
  [format "%d pins on %s of the east edge from %.3f to %.3f um, between the keep-out (%.3f) and the nbe_ window (%.3f)" \
    [expr {2 * $pin_count}] $link_layer [lindex [lindex $order end] 1] [lindex [lindex $order 0] 1] $keepout_y2 $nb_low]}]

set out_of_order {}
for {set index 1} {$index < [llength $order]} {incr index} {
  lassign [lindex $order [expr {$index - 1}]] above above_y
  lassign [lindex $order $index] name y
  if {$y >= $above_y} {
    lappend out_of_order "$name not below $above"
  }
}
result pin_order [expr {![llength $out_of_order]}] [expr {[llength $out_of_order] ? \
  "[llength $out_of_order] pins out of order: [lrange $out_of_order 0 4]" : \
  "link_in\[j\] above link_out\[j\], j rising southwards"}]

# -----------------------------------------------------------------------------
# Budgets
# -----------------------------------------------------------------------------
# The external delay of each port's worst path, in ps
proc external_delay {port direction} {
  if {$direction eq "in"} {
    with_output_to_variable text {
      report_checks -from [get_ports $port] -path_delay max -digits 3
    }
    set pattern {([-0-9.]+)\s+[-0-9.]+\s+[\^v]?\s*input external delay}
  } else {
    with_output_to_variable text {
      report_checks -to [get_ports $port] -path_delay max -digits 3
    }
    set pattern {([-0-9.]+)\s+[-0-9.]+\s+output external delay}
  }
  if {![regexp $pattern $text -> delay]} {
    error "no timed path at $port"
  }
  return [expr {abs($delay)}]
}

set wrong {}
for {set j 0} {$j < $pin_count} {incr j} {
  foreach {port direction} [list "link_in\[$j\]" in "link_out\[$j\]" out] {
    if {[catch {external_delay $port $direction} delay]} {
      lappend wrong "$port: $delay"
    } elseif {abs($delay - $expected_budget) > 0.5} {
      lappend wrong [format "%s %.1f ps" $port $delay]
    }
  }
}
result budgets [expr {![llength $wrong]}] [expr {[llength $wrong] ? \
  "[llength $wrong] link ports not at $expected_budget ps: [lrange $wrong 0 4]" : \
  "every link port has a $expected_budget ps external delay in mode $::env(SIGNOFF_MODE)"}]

# -----------------------------------------------------------------------------
# Port registers' clock arrivals
# -----------------------------------------------------------------------------
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match u_link_port.* [$inst getName]]} continue
  if {![regexp {(to_switch|pin_out)} [$inst getName]]} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"]
  if {$pin eq ""} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    lappend arrivals [list [$inst getName] ""]
  } else {
    lappend arrivals [list [$inst getName] $arrival]
  }
}
set timed [lmap item $arrivals { if {[lindex $item 1] eq ""} continue ; lindex $item 1 }]
if {[llength $arrivals] != 2 * $pin_count || [llength $timed] != [llength $arrivals]} {
  result arrivals 0 "[llength $timed] clock arrivals at [llength $arrivals] port registers, [expr {2 * $pin_count}] expected"
} else {
  set mean [expr {[tcl::mathop::+ {*}$timed] / [llength $timed]}]
  set worst [lindex [lsort -real -decreasing -index 1 [lmap item $arrivals {
    list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}] }]] 0]
  result arrivals [expr {[lindex $worst 1] <= $arrival_band}] [format \
    "clock arrivals %.1f to %.1f ps, mean %.1f ps; worst %s at %.1f ps from the mean (at most %.1f)" \
    [tcl::mathfunc::min {*}$timed] [tcl::mathfunc::max {*}$timed] $mean [lindex $worst 0] [lindex $worst 1] $arrival_band]
  if {[llength [info commands mean_clock_arrival]]} {
    note [format "mean clock arrival over every fclk register: %.1f ps" [mean_clock_arrival fclk]]
  }
}

finish
