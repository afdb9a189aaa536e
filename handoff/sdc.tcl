# -----------------------------------------------------------------------------
# sdc.tcl
# Stand-alone constraints of one mode from a routed database
# -----------------------------------------------------------------------------
# The level's constraints are read as the flow reads them after the clock
# tree, and written back with every value resolved: budgets as numbers and
# each mean clock arrival as its reference pin, so that no file of this
# machine is sourced.

set_thread_count $::env(THREADS)

set top  $::env(TOP)
set mode $::env(SIGNOFF_MODE)
set out  $::env(OUT_SDC)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Constraints after the clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set body_file $out.body
write_sdc -no_timestamp $body_file
set channel [open $body_file]
set body [read $channel]
close $channel
file delete $body_file

# Clock arrival at each reference pin, for the file's notes
set arrivals {}
foreach {match clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{(\w+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
  if {[dict exists $arrivals $clock]} continue
  with_output_to_variable text {report_arrival -digits 1 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "sdc: no arrival of $clock at $pin"
  }
  dict set arrivals $clock [list $pin [expr {($early + $late) / 2.0}]]
}

set channel [open $out w]
puts $channel "# $top constraints, $mode mode, for integration"
puts $channel "# Written by handoff/sdc.tcl from $::env(DATABASE) and $::env(SDC_FILE)."
puts $channel "# Units are ps and fF. Port budgets count from the clock arrival at the"
puts $channel "# reference pin, the register nearest the mean arrival of its clock."
dict for {clock entry} $arrivals {
  lassign $entry pin arrival
  puts $channel [format "# %s arrives at %s at %.1f ps (%s)." $clock $pin $arrival $::env(CORNER)]
}
puts $channel $body
close $channel

dict for {clock entry} $arrivals {
  lassign $entry pin arrival
  puts [format "sdc: %s reference pin %s at %.1f ps" $clock $pin $arrival]
}
puts "sdc: $mode mode written to $out"
