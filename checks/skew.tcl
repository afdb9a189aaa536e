# -----------------------------------------------------------------------------
# skew.tcl
# Fold clock skew, duty and neighbour latches
# -----------------------------------------------------------------------------
# Reads a level's DEF from the clock tree on (TECH_LEF, CELL_LEFS,
# MACRO_LEFS, LIB_FILES, SDC_FILE, RC_FILE, PLATFORM_DIR) and times it with
# propagated clocks at the libraries' corner, on extracted wires once routed
# and on placement estimates before. Exit status 1 on a failure or when a
# figure cannot be made.

set skew_limits {lfc_quadrant 60.0 lfc_cluster 120.0}
set duty_limit  25.0
set latch_limit 25.0
set tile_pattern {g_row\[[0-9]+\]\.u_row\.(g_site|g_end_latch)\[[0-9]+\]}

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

foreach name {LEVEL DEF TECH_LEF CELL_LEFS MACRO_LEFS LIB_FILES SDC_FILE RC_FILE} {
  if {![info exists ::env($name)]} {
    result inputs 0 "$name is not set"
    finish
  }
}
set level $::env(LEVEL)

if {[catch {
  source flow/$level/settings.tcl
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # A routed layout is extracted, since placement estimates read the top's
  # long clock wires on M4 to M7 slow (its latest register 58 ps later)
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set spef [file rootname $::env(DEF)]_skew.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
  } else {
    # Clock wires as the flow estimates them, on the layer the router takes
    source $::env(RC_FILE)
    if {[info exists clock_rc_layer]} {
      set_wire_rc -clock -layer $clock_rc_layer
    }
    estimate_parasitics -placement
  }
} message]} {
  result inputs 0 "the design could not be timed: $message"
  finish
}

set half [expr {[get_property [get_clocks fclk] period] / 2.0}]

# Arrival of one edge of fclk at a pin, midway between early and late, in
# ps, or "" where the pin has none
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Insertion delays {rise_min rise_max fall_min fall_max} of a block's clock
# pin, from the first entry of each table of its view's clock tree paths
proc insertion {lib_file pin_name} {
  set handle [open $lib_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set in_pin 0
  set kind ""
  set table ""
  set found [dict create]
  foreach line $lines {
    if {[regexp {^\s*pin\(\"?([^\")]+)\"?\)} $line -> name]} {
      set in_pin [expr {$name eq $pin_name}]
    }
    if {!$in_pin} continue
    regexp {timing_type : (min|max)_clock_tree_path} $line -> kind
    regexp {cell_(rise|fall)\(} $line -> table
    if {$kind ne "" && $table ne "" && [regexp {values\(\"([-0-9.]+)} $line -> value] \
        && ![dict exists $found ${table}_$kind]} {
      dict set found ${table}_$kind $value
      set table ""
    }
  }
  set delays {}
  foreach key {rise_min rise_max fall_min fall_max} {
    if {![dict exists $found $key]} {
      error "no $key clock tree path for $pin_name in $lib_file"
    }
    lappend delays [dict get $found $key]
  }
  return $delays
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Every fclk flop and latch with the edges that it uses: a rising-edge flop
# the rise, a falling-edge flop the fall, and a latch, which opens on one and
# closes on the other, both. An SRAM and a hardened block are no sinks of
# this tree.
proc edges_of {master} {
  if {[regexp {^D[HL]L} $master]} {
    return {rise fall}
  }
  if {[regexp {^(SDF|DFF)L} $master]} {
    return fall
  }
  return rise
}

set block [ord::get_db_block]
set sinks {}
set unclocked 0
if {[catch {
  foreach pin [all_registers -clock fclk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[get_property $cell is_macro] || [$master isBlock]} continue
    set rise [arrival $pin rise]
    set fall [arrival $pin fall]
    if {$rise eq "" || $fall eq ""} {
      incr unclocked
      continue
    }
    lappend sinks [list [get_full_name $pin] $rise [expr {$fall - $half}] \
      [edges_of [get_property $cell ref_name]]]
  }
  if {![llength $sinks]} {
    error "no fclk register has an arrival"
  }
} message]} {
  result skew 0 "could not be measured ($message)"
  result duty 0 "could not be measured ($message)"
  finish
}

# Quadrants of the top, by their pins and views: {name rise fall}, each a
# window {earliest latest}
set blocks {}
if {[catch {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lfc_quadrant"} continue
    set lib [lsearch -inline -glob $::env(LIB_FILES) *lfc_quadrant_*.lib]
    if {$lib eq ""} {
      set lib [lsearch -inline -glob [glob -nocomplain build/lfc_quadrant/abstract/*.lib] *_ss.lib]
    }
    lassign [insertion $lib fclk] rise_min rise_max fall_min fall_max
    set pin [get_pins [$inst getName]/fclk]
    set rise [arrival $pin rise]
    set fall [arrival $pin fall]
    if {$rise eq "" || $fall eq ""} {
      error "no arrival at [$inst getName]/fclk"
    }
    set fall [expr {$fall - $half}]
    lappend blocks [list [$inst getName] \
      [list [expr {$rise + $rise_min}] [expr {$rise + $rise_max}]] \
      [list [expr {$fall + $fall_min}] [expr {$fall + $fall_max}]]]
  }
} message]} {
  result skew 0 "could not be measured ($message)"
  result duty 0 "could not be measured ($message)"
  finish
}

# -----------------------------------------------------------------------------
# Skew of each edge
# -----------------------------------------------------------------------------
# The rising edge at the sinks that use it, and the falling edge, half a
# period back, at theirs; quadrants of the top count with their windows
set limit [dict get $skew_limits $level]
set texts {}
set worst 0.0
foreach edge {rise fall} index {1 2} window {1 2} {
  set used {}
  foreach sink $sinks {
    if {$edge in [lindex $sink 3]} {
      lappend used $sink
    }
  }
  set low  ""
  set high ""
  set text "$edge"
  if {[llength $used]} {
    set sorted [lsort -real -index $index $used]
    set low  [lindex $sorted 0 $index]
    set high [lindex $sorted end $index]
    set text [format "%s at %d from %.1f (%s) to %.1f ps (%s)" $edge [llength $used] \
      $low [lindex $sorted 0 0] $high [lindex $sorted end 0]]
  }
  foreach entry $blocks {
    lassign [lindex $entry $window] early late
    set low  [expr {$low eq "" ? $early : min($low, $early)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
    append text [format ", %s %.1f to %.1f" [lindex $entry 0] $early $late]
  }
  if {$low eq ""} {
    lappend texts "$edge at no sink"
    continue
  }
  set spread [expr {$high - $low}]
  set worst [expr {max($worst, $spread)}]
  lappend texts [format "%s, spread %.1f ps" $text $spread]
}
result skew [expr {$worst <= $limit && $unclocked == 0}] \
  [format "%d %s registers and latches; %s; at most %.0f ps each%s" [llength $sinks] $level \
    [join $texts "; "] $limit [expr {$unclocked ? ", $unclocked without an arrival" : ""}]]

# -----------------------------------------------------------------------------
# Duty
# -----------------------------------------------------------------------------
# Falling arrival less half a period, less the rising arrival, at every sink
# that uses the falling edge
set duties {}
foreach sink $sinks {
  lassign $sink name rise fall edges
  if {"fall" in $edges} {
    lappend duties [list $name [expr {$fall - $rise}]]
  }
}
foreach entry $blocks {
  lassign $entry name rise fall
  lappend duties [list "$name (earliest)" [expr {[lindex $fall 0] - [lindex $rise 0]}]]
  lappend duties [list "$name (latest)" [expr {[lindex $fall 1] - [lindex $rise 1]}]]
}
if {[llength $duties]} {
  set duties [lsort -real -index 1 $duties]
  lassign [lindex $duties 0] low_name low
  lassign [lindex $duties end] high_name high
  set over 0
  foreach entry $duties {
    if {abs([lindex $entry 1]) > $duty_limit} {
      incr over
    }
  }
  result duty [expr {$over == 0 && $unclocked == 0}] \
    [format "falling less rising arrival at %d from %.1f (%s) to %.1f ps (%s), %d over, at most %.0f ps either way" \
      [llength $duties] $low $low_name $high $high_name $over $duty_limit]
} else {
  result duty 0 "no sink of the falling edge found in $level"
}

# -----------------------------------------------------------------------------
# Neighbouring tiles' latches
# -----------------------------------------------------------------------------
# Every latch of another tile, or of a row end, that reaches a high latch's
# input: each edge's arrival at the two may differ by at most the limit
set arrivals [dict create]
foreach sink $sinks {
  lassign $sink name rise fall
  dict set arrivals $name [list $rise $fall]
}
set pairs 0
set over 0
set worst_pair ""
set worst_value -1.0
if {[catch {
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ DHL*"] {
    set name [get_full_name $cell]
    if {![regexp $tile_pattern $name capture_tile]} continue
    lassign [dict get $arrivals $name/CLK] capture_rise capture_fall
    foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -only_cells] {
      if {![regexp {^D[HL]L} [get_property $start ref_name]]} continue
      set start_name [get_full_name $start]
      if {![regexp $tile_pattern $start_name launch_tile] || $launch_tile eq $capture_tile} continue
      lassign [dict get $arrivals $start_name/CLK] launch_rise launch_fall
      set value [expr {max(abs($capture_rise - $launch_rise), abs($capture_fall - $launch_fall))}]
      incr pairs
      if {$value > $latch_limit} {
        incr over
      }
      if {$value > $worst_value} {
        set worst_value $value
        set worst_pair "$start_name to $name"
      }
    }
  }
} message]} {
  result neighbours 0 "could not be measured ($message)"
  finish
}
if {$pairs} {
  result neighbours [expr {$over == 0}] \
    [format "%d latch pairs between tiles, worst %.1f ps (%s), %d over, at most %.0f ps on each edge" \
      $pairs $worst_value $worst_pair $over $latch_limit]
} elseif {[llength $blocks]} {
  note "neighbours: no tile latch at $level; flat timing measures them in each quadrant copy"
} else {
  result neighbours 0 "no latch pair between tiles found in $level"
}

finish
