# -----------------------------------------------------------------------------
# skew.tcl
# Fold clock skew over a level's registers, after the tree
# -----------------------------------------------------------------------------
# Reads a level's DEF from the clock tree on (TECH_LEF, CELL_LEFS,
# MACRO_LEFS, LIB_FILES, SDC_FILE, RC_FILE, PLATFORM_DIR), times it with
# propagated clocks at the libraries' corner, on extracted wires once routed
# and on placement estimates before, and holds the spread of
# rising-edge arrivals at the fclk registers to the specification's skew:
# 60 ps within a quadrant, 120 ps across the cluster. At the top each
# quadrant counts with its clock pin's arrival plus the insertion delay that
# its timing view gives (min and max clock tree paths). Exit status 1 on a
# failure or when the figure cannot be made.

set limits {lfc_quadrant 60.0 lfc_cluster 120.0}

set passed 0
set failed 0
proc result {item ok text} {
  global passed failed
  if {$ok} { incr passed ; puts "PASS $item: $text" } else { incr failed ; puts "FAIL $item: $text" }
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

# Arrival of the active clock edge at a pin, midway between early and late,
# in ps: the rise of fclk, or its fall at a falling-edge register, taken
# half a period back
proc arrival {pin {falling 0}} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {!$falling && [regexp {\(fclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  if {$falling && [regexp {\(fclk v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set half [expr {[get_property [get_clocks fclk] period] / 2.0}]
    return [expr {($early + $late) / 2.0 - $half}]
  }
  return ""
}

# Insertion delay {min max} of a block's clock pin, from the first entry of
# the cell_rise table of its view's clock tree paths
proc insertion {lib_file pin_name} {
  set handle [open $lib_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set in_pin 0
  set kind ""
  set found [dict create]
  foreach line $lines {
    if {[regexp {^\s*pin\(\"?([^\")]+)\"?\)} $line -> name]} {
      set in_pin [expr {$name eq $pin_name}]
    }
    if {!$in_pin} continue
    regexp {timing_type : (min|max)_clock_tree_path} $line -> kind
    if {$kind ne "" && [regexp {values\(\"([-0-9.]+)} $line -> value] && ![dict exists $found $kind]} {
      dict set found $kind $value
      set kind ""
    }
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "no clock tree paths for $pin_name in $lib_file"
  }
  return [list [dict get $found min] [dict get $found max]]
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
if {[catch {
  set arrivals {}
  set named {}
  set unclocked 0
  foreach pin [all_registers -clock fclk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[get_property $cell is_macro] || [$master isBlock]} continue
    set value [arrival $pin [regexp {^(SDF|DFF)L} [get_property $cell ref_name]]]
    if {$value eq ""} {
      incr unclocked
      continue
    }
    lappend arrivals $value
    lappend named [list $value [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    error "no fclk register has an arrival"
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set named [lsort -real -index 0 $named]
  set text [format "%d %s registers arrive from %.1f (%s) to %.1f ps (%s)" [llength $arrivals] $level \
    $low [lindex $named 0 1] $high [lindex $named end 1]]

  # Quadrants of the top, by their pins and views
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lfc_quadrant"} continue
    set lib [lsearch -inline -glob $::env(LIB_FILES) *lfc_quadrant_*.lib]
    if {$lib eq ""} {
      set lib [lsearch -inline -glob [glob -nocomplain build/lfc_quadrant/abstract/*.lib] *_ss.lib]
    }
    lassign [insertion $lib fclk] inner_min inner_max
    set pin_arrival [arrival [get_pins [$inst getName]/fclk]]
    if {$pin_arrival eq ""} {
      error "no arrival at [$inst getName]/fclk"
    }
    set low  [expr {min($low, $pin_arrival + $inner_min)}]
    set high [expr {max($high, $pin_arrival + $inner_max)}]
    append text [format ", %s from %.1f to %.1f" [$inst getName] \
      [expr {$pin_arrival + $inner_min}] [expr {$pin_arrival + $inner_max}]]
  }
  set limit [dict get $limits $level]
  set spread [expr {$high - $low}]
  result skew [expr {$spread <= $limit && $unclocked == 0}] \
    [format "%s: spread %.1f ps, at most %.0f ps%s" $text $spread $limit \
      [expr {$unclocked ? ", $unclocked registers without an arrival" : ""}]]
} message]} {
  result skew 0 "could not be measured ($message)"
}

finish
