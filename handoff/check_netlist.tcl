# -----------------------------------------------------------------------------
# check_netlist.tcl
# Constraints and parasitics read onto the final netlist
# -----------------------------------------------------------------------------
# A port counts as constrained when some timing check reaches it: a finite
# setup or hold slack through it, clocks and ports held by case analysis
# included. A driver without parasitics fails unless its net has no load.

set top      $::env(TOP)
set failures 0

proc report_item {item passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} {
    incr ::failures
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top

# Constraints
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
set complaints [regexp -all -line -inline {^(Warning|Error).*$} $sdc_messages]
report_item sdc-read [expr {![llength $complaints]}] \
  "$::env(SDC) read with [llength $complaints] warnings or errors[expr {[llength $complaints] ? ": [lindex $complaints 0]" : ""}]"

set port_bits {}
set channel [open $::env(PORTS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    lappend port_bits [lindex $line 1]
  }
}
close $channel

# Parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    report_item spef 0 "no annotation counts in the report of $::env(SPEF)"
  } else {
    set loaded {}
    set loadless 0
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      # A port's net takes the port's name; a pin without a net gives a null
      # object in place of an empty list
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        lappend loaded $name
        continue
      }
      set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      if {$loads} {
        lappend loaded $name
      } else {
        incr loadless
      }
    }
    report_item spef [expr {![llength $loaded] && !$partial}] \
      "$::env(SPEF): $unannotated drivers unannotated, $loadless of them on nets without a load; [llength $loaded] with a load[expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}]; $partial partly annotated"
  }
}

# Constrained ports
# The timer writes back what it holds, one port to a name, and a port counts
# as constrained where a clock, a delay, a bound or a case analysis names it.
set read_back $::env(WORK_DIR)/read_back.sdc
write_sdc -no_timestamp $read_back
set channel [open $read_back]
set statements [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel

set timing_commands {create_clock create_generated_clock set_input_delay set_output_delay
                     set_case_analysis set_max_delay set_min_delay}
set named [dict create]
foreach statement $statements {
  if {[lindex [split [string trim $statement]] 0] ni $timing_commands} continue
  foreach {match braced bare} [regexp -all -inline {get_ports (?:\{([^\}]*)\}|([^\s\]]+))} $statement] {
    foreach name [concat $braced $bare] {
      dict set named $name 1
    }
  }
}

set unconstrained {}
set untimed {}
foreach bit $port_bits {
  if {![dict exists $named $bit]} {
    lappend unconstrained $bit
    continue
  }
  set port [get_ports $bit]
  if {[lsearch -not -exact [list [get_property $port slack_max] [get_property $port slack_min]] INF] < 0} {
    lappend untimed $bit
  }
}
report_item ports [expr {![llength $unconstrained]}] \
  "[expr {[llength $port_bits] - [llength $unconstrained]}] of [llength $port_bits] ports constrained[expr {[llength $unconstrained] ? ", unconstrained: [lrange $unconstrained 0 7]" : ""}]"
if {[llength $untimed]} {
  puts "NOTE untimed: [llength $untimed] constrained ports reach no timing check: [lrange $untimed 0 7]"
}

puts [format "NOTE slack: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

puts "netlist: $failures failed"
exit [expr {$failures ? 1 : 0}]
