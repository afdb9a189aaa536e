# -----------------------------------------------------------------------------
# crossing_nets.tcl
# Nets that cross a quadrant, for the lumped report
# -----------------------------------------------------------------------------

source $level_dir/geometry.tcl

# Pin positions of a net, in um
proc net_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [microns $x] [microns $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Signal nets with pins on both sides of a quadrant, in y or in x, or whose
# pins span a quadrant's side along an arm. Returns {net kind ...}, kind
# being across or along.
proc crossing_nets {} {
  set geometry [cluster_geometry]
  set boxes [dict values [dict get $geometry quadrant]]
  set height [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 3] - [lindex $box 1]}}]]
  set width  [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 2] - [lindex $box 0]}}]]

  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }

  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]
        || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set points [net_pin_points $net]
    if {[llength $points] < 4} {
      continue
    }
    set xs [lmap {x y} $points {set x}]
    set ys [lmap {x y} $points {set y}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]

    set kind ""
    foreach box $boxes {
      lassign $box qx1 qy1 qx2 qy2
      if {($y1 <= $qy1 && $y2 >= $qy2 && $x2 > $qx1 && $x1 < $qx2)
          || ($x1 <= $qx1 && $x2 >= $qx2 && $y2 > $qy1 && $y1 < $qy2)} {
        set kind across
        break
      }
    }
    if {$kind eq "" && ($y2 - $y1 >= $height || $x2 - $x1 >= $width)} {
      set kind along
    }
    if {$kind ne ""} {
      lappend found $net $kind
    }
  }
  return $found
}

# The nets that the stage reports time with a lumped wire
proc lumped_nets {} {
  return [dict keys [crossing_nets]]
}
