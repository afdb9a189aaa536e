# -----------------------------------------------------------------------------
# geometry.tcl
# Cluster floorplan figures read back from the database
# -----------------------------------------------------------------------------

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Die, quadrants, spine, south band, SRAM blocks and keep-out, in um
proc cluster_geometry {} {
  global quadrants sram_master keepout_share site_name
  set block [ord::get_db_block]

  set die [box_microns [$block getDieArea]]
  lassign $die die_x1 die_y1 die_x2 die_y2
  dict set geometry die $die

  foreach {name corner orientation} $quadrants {
    dict set geometry quadrant $corner [box_microns [[$block findInst $name] getBBox]]
  }
  lassign [dict get $geometry quadrant sw] sw_x1 sw_y1 sw_x2 sw_y2
  lassign [dict get $geometry quadrant se] se_x1 se_y1 se_x2 se_y2
  lassign [dict get $geometry quadrant nw] nw_x1 nw_y1 nw_x2 nw_y2
  dict set geometry arm_centre_x [expr {($sw_x2 + $se_x1) / 2.0}]
  dict set geometry arm_centre_y [expr {($sw_y2 + $nw_y1) / 2.0}]
  dict set geometry south_top $sw_y1

  foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
  }
  set site_width [microns [$site getWidth]]
  set keepout_x [expr {$die_x2 - [snap_up [expr {$keepout_share * ($die_x2 - $die_x1)}] $site_width]}]
  dict set geometry keepout [list $keepout_x $die_y1 $die_x2 $sw_y1]

  # West and east SRAM blocks of the south band
  foreach side {west east} {
    set edges($side) {}
  }
  foreach inst [insts_of_master $sram_master] {
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    set side [expr {$x1 < [dict get $geometry arm_centre_x] ? "west" : "east"}]
    lappend edges($side) $x1 $x2
  }
  foreach side {west east} {
    if {[llength $edges($side)]} {
      dict set geometry ${side}_block [list [tcl::mathfunc::min {*}$edges($side)] \
        [tcl::mathfunc::max {*}$edges($side)]]
    }
  }
  return $geometry
}
