# -----------------------------------------------------------------------------
# clock_leaves.tcl
# East band clock leaves sized for revision B's link registers
# -----------------------------------------------------------------------------
# Revision B moves the 512 chip link registers into the east band beside the
# SE quadrant and joins them to the leaves already there, with the tree
# frozen. Each leaf buffer that clocks a register in that stretch is made at
# least east_leaf_buffer now, so that the added load moves its latency and
# slew little. Runs right after the tree is built, ahead of its repair.

source $level_dir/geometry.tcl

set block    [ord::get_db_block]
set geometry [cluster_geometry]
lassign [dict get $geometry quadrant se] se_x1 se_y1 se_x2 se_y2
lassign [dict get $geometry die] die_x1 die_y1 die_x2 die_y2
set reserve [lmap value [list $se_x2 $se_y1 $die_x2 $se_y2] { dbu $value }]
lassign $reserve reserve_x1 reserve_y1 reserve_x2 reserve_y2

# Buffers of the kit by drive, weakest first
set drive_order {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set wanted [lsearch $drive_order [lindex [split $east_leaf_buffer _] 0]]
set leaf_master [[ord::get_db] findMaster $east_leaf_buffer]
set crowded_wanted [lsearch $drive_order [lindex [split $east_leaf_crowded_buffer _] 0]]
set crowded_master [[ord::get_db] findMaster $east_leaf_crowded_buffer]

set resized 0
set crowded 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver "NULL"
  set in_reserve 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set box [[$iterm getInst] getBBox]
      if {[$box xMin] >= $reserve_x1 && [$box xMax] <= $reserve_x2 && \
          [$box yMin] >= $reserve_y1 && [$box yMax] <= $reserve_y2} {
        incr in_reserve
      }
    }
  }
  if {!$in_reserve || $driver eq "NULL"} continue
  set kind [lindex [split [[$driver getMaster] getName] _] 0]
  if {[lsearch $drive_order $kind] < 0} continue
  incr leaves

  # A leaf that already clocks many band registers takes revision B's share
  # on top of them, so it gets the stronger buffer
  if {$in_reserve > $east_leaf_crowded} {
    if {[lsearch $drive_order $kind] < $crowded_wanted} {
      $driver swapMaster $crowded_master
      incr crowded
    }
  } elseif {[lsearch $drive_order $kind] < $wanted} {
    $driver swapMaster $leaf_master
    incr resized
  }
}
puts "clock_leaves: $leaves leaves clock the east band beside the SE quadrant, $resized made $east_leaf_buffer,\
  $crowded made $east_leaf_crowded_buffer"
