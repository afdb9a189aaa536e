# -----------------------------------------------------------------------------
# clock_leaves.tcl
# East band clock leaves sized for revision B's link registers
# -----------------------------------------------------------------------------
# Revision B moves the 512 chip link registers into the east band beside the
# SE quadrant and joins them to the leaves already there, with the tree
# frozen. The band's leaves are split until there are east_leaf_count of
# them, and each is made at least east_leaf_buffer, so that the added load
# moves latency and slew little. Runs right after the tree is built, ahead
# of its repair.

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

# Band leaves: net, driver and the clock pins in the band
proc band_leaves {} {
  global block reserve_x1 reserve_y1 reserve_x2 reserve_y2
  set found {}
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
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lappend found [list $net $driver $in_reserve]
  }
  return $found
}

# The new leaves hang on a copy of their leaf's parent, which the parent's
# own driver feeds: on the parent itself they took its load from 11 leaves
# to 25, and the band's registers arrived at 583 to 597 ps at the tree
# stage, against 565 to 573 ps on the copy (run 044)
set parent_clones [dict create]
proc parent_clone {net} {
  global block parent_clones
  if {[dict exists $parent_clones [$net getName]]} {
    return [dict get $parent_clones [$net getName]]
  }
  if {[lsearch [dict values $parent_clones] $net] >= 0} {
    return $net
  }
  set parent "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  set index [dict size $parent_clones]
  regexp {_([^_]+)$} [$net getName] -> clock
  set clone [odb::dbInst_create $block [$parent getMaster] "clkbuf_east_parent_${index}_$clock"]
  set clone_net [odb::dbNet_create $block "clknet_east_parent_${index}_$clock"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$parent findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  lassign [$parent getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  dict set parent_clones [$net getName] $clone_net
  return $clone_net
}

# Split: the leaf with the most band sinks gives the upper half of its clock
# pins to a new leaf beside it. Run 043's tree had ten leaves here,
# about 52 link registers a leaf under revision B. Both halves stand at the
# foot of their pins, since revision B's registers gather below the band's
# pin registers, and its leaves drove them over 40 to 65 um.
set split_count 0
while {1} {
  set leaves [band_leaves]
  if {[llength $leaves] >= $east_leaf_count} break
  set largest [lindex [lsort -integer -decreasing -index 2 $leaves] 0]
  lassign $largest net driver in_reserve
  if {$in_reserve < 2 * $east_leaf_sinks_min} break

  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x $y]
  }
  set pins [lsort -integer -index 2 $pins]
  set upper [lrange $pins [expr {[llength $pins] / 2}] end]

  regexp {_([^_]+)$} [$net getName] -> clock
  set name "east_${split_count}_$clock"
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_leaf_$name"]
  set new_net [odb::dbNet_create $block "clknet_leaf_$name"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [parent_clone [[$driver findITerm A] getNet]]
  [$buffer findITerm Y] connect $new_net
  set lower [lrange $pins 0 [expr {[llength $pins] / 2 - 1}]]
  foreach pin $upper {
    [lindex $pin 0] disconnect
    [lindex $pin 0] connect $new_net
  }
  foreach half [list $lower $upper] inst [list $driver $buffer] {
    set sum_x 0
    foreach pin $half {
      incr sum_x [lindex $pin 1]
    }
    $inst setLocation [expr {$sum_x / [llength $half]}] [lindex $half 0 2]
    $inst setPlacementStatus PLACED
  }
  incr split_count
}

set resized 0
set leaves 0
foreach leaf [band_leaves] {
  lassign $leaf net driver in_reserve
  set kind [lindex [split [[$driver getMaster] getName] _] 0]
  if {[lsearch $drive_order $kind] < 0} continue
  incr leaves
  if {[lsearch $drive_order $kind] < $wanted} {
    $driver swapMaster $leaf_master
    incr resized
  }
}
puts "clock_leaves: $leaves leaves clock the east band beside the SE quadrant, $split_count of them split off, $resized made $east_leaf_buffer"
