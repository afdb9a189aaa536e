# -----------------------------------------------------------------------------
# vt_share.tcl
# SLVT share of the cells, per level and over the cluster
# -----------------------------------------------------------------------------
# Reads a level's DEF with the LEFs as checks/floorplan.tcl does, and counts
# its standard cells by threshold voltage (taps and fillers left out). At the
# top the four quadrants count with the cells of the quadrant's DEF
# (QUADRANT_DEF, by default build/lfc_quadrant/3_place.def). Prints PASS or
# FAIL lines and the count; exit status 1 on a failure or when the count
# cannot be made.

set slvt_limit 0.28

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

# Standard cells of a list of master names: {total slvt}
proc count_masters {names} {
  set total 0
  set slvt 0
  foreach name $names {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![string match *_ASAP7_75t_* $name]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

foreach name {LEVEL DEF TECH_LEF CELL_LEFS MACRO_LEFS} {
  if {![info exists ::env($name)]} {
    result inputs 0 "$name is not set"
    finish
  }
}
set level $::env(LEVEL)
if {[catch {
  source flow/$level/settings.tcl
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  result inputs 0 "the design could not be read: $message"
  finish
}

set block [ord::get_db_block]
set masters {}
set quadrants 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "lfc_quadrant"} {
    incr quadrants
  }
  lappend masters $name
}
lassign [count_masters $masters] total slvt
if {$total == 0} {
  result slvt_level 0 "no standard cells in $::env(DEF)"
  finish
}

# The limit is over all cells: a level with quadrants is held to it with
# them counted, a quadrant on its own
set share [expr {double($slvt) / $total}]
set text [format "%s: %d of %d cells SLVT (%.1f%%)" $level $slvt $total [expr {100 * $share}]]
if {$quadrants} {
  puts "NOTE slvt_level: $text, held to the limit with the quadrants"
} else {
  result slvt_level [expr {$share <= $slvt_limit}] [format "%s, at most %.0f%%" $text [expr {100 * $slvt_limit}]]
}

if {$quadrants} {
  set quadrant_def [expr {[info exists ::env(QUADRANT_DEF)] ? $::env(QUADRANT_DEF) : "build/lfc_quadrant/3_place.def"}]
  if {[catch {
    set handle [open $quadrant_def]
    set inside 0
    set quadrant_masters {}
    while {[gets $handle line] >= 0} {
      if {[string match "COMPONENTS *" $line]} { set inside 1 ; continue }
      if {[string match "END COMPONENTS*" $line]} break
      if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        lappend quadrant_masters $name
      }
    }
    close $handle
  } message]} {
    result slvt_cluster 0 "the quadrant's cells could not be counted: $message"
    finish
  }
  lassign [count_masters $quadrant_masters] quadrant_total quadrant_slvt
  set all_total [expr {$total + $quadrants * $quadrant_total}]
  set all_slvt  [expr {$slvt + $quadrants * $quadrant_slvt}]
  result slvt_cluster [expr {$all_total > 0 && double($all_slvt) / $all_total <= $slvt_limit}] \
    [format "cluster with %d quadrants of %d cells (%d SLVT): %d of %d cells SLVT (%.1f%%), at most %.0f%%" \
      $quadrants $quadrant_total $quadrant_slvt $all_slvt $all_total \
      [expr {100.0 * $all_slvt / max(1, $all_total)}] [expr {100 * $slvt_limit}]]
}

finish
