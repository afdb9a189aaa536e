# -----------------------------------------------------------------------------
# report.tcl
# Pass and fail lines of the own layout checks
# -----------------------------------------------------------------------------

set passed 0
set failed 0
set report {}

proc result {item ok text} {
  global passed failed report
  if {$ok} { incr passed ; set line "PASS $item: $text" } else { incr failed ; set line "FAIL $item: $text" }
  puts $line
  lappend report $line
}

proc note {text} {
  global report
  puts $text
  lappend report $text
}

# Summary, the report file that REPORT names, and the exit status
proc finish {} {
  global passed failed report
  note "$passed passed, $failed failed"
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set handle [open $::env(REPORT) w]
    puts $handle [join $report "\n"]
    close $handle
  }
  exit [expr {$failed ? 1 : 0}]
}
