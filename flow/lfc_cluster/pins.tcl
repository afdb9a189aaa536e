# -----------------------------------------------------------------------------
# pins.tcl
# Cluster pins by interface and edge
# -----------------------------------------------------------------------------

source $level_dir/geometry.tcl

set geometry [cluster_geometry]
lassign [dict get $geometry die] die_x1 die_y1 die_x2 die_y2
lassign [dict get $geometry keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
lassign [dict get $geometry west_block] west_block_x1 west_block_x2
lassign [dict get $geometry east_block] east_block_x1 east_block_x2
set arm_centre_x [dict get $geometry arm_centre_x]
set south_top    [dict get $geometry south_top]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# -----------------------------------------------------------------------------
# Fold clock
# -----------------------------------------------------------------------------
# The fold clock enters below the vertical arm, where its trunk starts
place_pin -pin_name fclk -layer $pin_layers_v \
  -location [list $arm_centre_x 0] -force_to_die_boundary

# -----------------------------------------------------------------------------
# Interfaces by edge
# -----------------------------------------------------------------------------
# Chip link, north edge above the vertical arm, and neighbour tracks, west
# and east edges beside the horizontal arm. The pins gather at the arms' ends
# so that straight wires join them to the switch registers at the crossing;
# spread along whole edges, the far pins added up to 230 um to paths that
# cross the die (-465 ps at global route).
set arm_centre_y [dict get $geometry arm_centre_y]
set_io_pin_constraint -pin_names [ports_like {link_in* link_out*}] \
  -region [format "top:%.3f-%.3f" [expr {$arm_centre_x - $link_pin_window / 2.0}] \
    [expr {$arm_centre_x + $link_pin_window / 2.0}]]

set nb_low  [expr {$arm_centre_y - $nb_pin_window / 2.0}]
set nb_high [expr {$arm_centre_y + $nb_pin_window / 2.0}]
set_io_pin_constraint -pin_names [ports_like {nbw_in* nbw_out*}] \
  -region [format "left:%.3f-%.3f" $nb_low $nb_high]
set_io_pin_constraint -pin_names [ports_like {nbe_in* nbe_out*}] \
  -region [format "right:%.3f-%.3f" $nb_low $nb_high]

# Fuse settings beside the keep-out, east of the SRAM blocks
set_io_pin_constraint -pin_names [ports_like {fuse_repair*}] \
  -region [format "bottom:%.3f-%.3f" $east_block_x2 $keepout_x1]

# Register port, resets, clocks, fold sync and scan west of the SRAM blocks,
# or in the clock gap under the vertical arm where that edge is too short
set south [ports_like {cclk frst_n crst_n fsync_in rp_* scan_*}]
if {$west_block_x1 - $corner_avoidance >= $pin_zone_min} {
  set south_region [format "bottom:%.3f-%.3f" $corner_avoidance $west_block_x1]
} else {
  set south_region [format "bottom:%.3f-%.3f" $west_block_x2 $east_block_x1]
}
set_io_pin_constraint -pin_names $south -region $south_region

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# North and south edges: no pin beside the end of an M5 strap
set strap_excludes {}
for {set x $m5_offset} {$x < $die_x2} {set x [expr {$x + $m5_pitch / 2.0}]} {
  foreach edge {top bottom} {
    lappend strap_excludes -exclude [format "%s:%.3f-%.3f" $edge \
      [expr {max(0.0, $x - $strap_clearance)}] [expr {min($die_x2, $x + $strap_clearance)}]]
  }
}

# Edges under the SRAMs and along the keep-out take no pins
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
  -corner_avoidance $corner_avoidance {*}$strap_excludes \
  -exclude [format "bottom:%.3f-%.3f" $west_block_x1 $west_block_x2] \
  -exclude [format "bottom:%.3f-%.3f" $east_block_x1 $east_block_x2] \
  -exclude [format "bottom:%.3f-%.3f" $keepout_x1 $die_x2] \
  -exclude [format "right:%.3f-%.3f" $die_y1 $keepout_y2]
