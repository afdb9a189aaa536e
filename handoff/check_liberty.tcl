# -----------------------------------------------------------------------------
# check_liberty.tcl
# Block timing view timed through a wrapper
# -----------------------------------------------------------------------------
# The wrapper's ports take ideal clocks and zero external delays on the fold
# clock, so that every arc of the view starts or ends a timed path. A port
# without a finite slack has no arc. FIGURE_INPUTS and FIGURE_OUTPUTS name
# the fold-domain ports whose setup and clock-to-output are reported.

set top     $::env(TOP)
set period  $::env(FOLD_PERIOD)
set failures 0

proc report_item {item passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} {
    incr ::failures
  }
}

read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design ${top}_wrapper

set port_bits {}
set channel [open $::env(PORTS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    lappend port_bits [lindex $line 1]
  }
}
close $channel

create_clock -name fclk -period $period [get_ports fclk]
if {[llength [get_ports -quiet cclk]]} {
  create_clock -name cclk -period $::env(CONFIG_PERIOD) [get_ports cclk]
}
set_input_delay 0 -clock fclk [delete_from_list [all_inputs] [get_ports -quiet {fclk cclk}]]
set_output_delay 0 -clock fclk [all_outputs]

# Ports with arcs
set untimed {}
set missing {}
foreach bit $port_bits {
  set pin [get_pins -quiet "u_block/$bit"]
  if {$pin eq ""} {
    lappend missing $bit
    continue
  }
  set slacks [list [get_property $pin slack_max] [get_property $pin slack_min]]
  if {[lsearch -not -exact $slacks INF] < 0} {
    lappend untimed $bit
  }
}
set allowed $::env(UNTIMED)
set unexpected {}
foreach bit $untimed {
  if {$bit ni $allowed} {
    lappend unexpected $bit
  }
}
report_item pins [expr {![llength $missing]}] \
  "[expr {[llength $port_bits] - [llength $missing]}] of [llength $port_bits] netlist port bits are pins of the view[expr {[llength $missing] ? ", missing [lrange $missing 0 7]" : ""}]"
report_item arcs [expr {![llength $unexpected]}] \
  "[expr {[llength $port_bits] - [llength $untimed]}] of [llength $port_bits] ports timed; untimed by intent: [expr {[llength $untimed] - [llength $unexpected]}] ($allowed)[expr {[llength $unexpected] ? ", untimed: [lrange $unexpected 0 7]" : ""}]"

# Fold-domain figures
proc worst {patterns property} {
  set worst INF
  foreach pin [get_pins [lmap pattern $patterns {string cat u_block/ $pattern}]] {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
set input_setup [worst $::env(FIGURE_INPUTS) slack_max]
set input_hold  [worst $::env(FIGURE_INPUTS) slack_min]
set output_late [worst $::env(FIGURE_OUTPUTS) slack_max]
if {"INF" in [list $input_setup $input_hold $output_late]} {
  report_item figures 0 "no fold-domain path through $::env(FIGURE_INPUTS) or $::env(FIGURE_OUTPUTS)"
} else {
  puts [format "NOTE figures: %s, from the block's clock pin: worst input setup %.1f ps, worst input hold %.1f ps, latest clock to output %.1f ps" \
    $::env(CORNER) [expr {$period - $input_setup}] [expr {-$input_hold}] [expr {$period - $output_late}]]
}

puts "liberty: $failures failed"
exit [expr {$failures ? 1 : 0}]
