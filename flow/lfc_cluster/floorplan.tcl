# -----------------------------------------------------------------------------
# floorplan.tcl
# Cluster die, quadrants, south band SRAMs and keep-out
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Origin moved down (or up) so that the pins of a macro on this axis land on
# a track grid {offset pitch}; a flipped axis mirrors the pin offsets
proc on_track {origin size flipped track {direction down}} {
  lassign $track offset pitch
  set pitch [dbu $pitch]
  set value [dbu $origin]
  if {$flipped} {
    set residue [expr {(2 * [dbu $offset]) % $pitch}]
    set shift [expr {(($value + [dbu $size] - $residue) % $pitch + $pitch) % $pitch}]
  } else {
    set shift [expr {($value % $pitch + $pitch) % $pitch}]
  }
  if {$direction eq "up" && $shift > 0} {
    set shift [expr {$shift - $pitch}]
  }
  return [microns [expr {$value - $shift}]]
}

proc placement_blockage {box} {
  lassign $box x1 y1 x2 y2
  return [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
}

# Rows inside a box are cut away; pieces outside it stay
proc cut_rows_in {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box { dbu $value }] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $y2 || [$bounds yMax] <= $y1} continue
    if {[$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} continue
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set left   [$bounds xMin]
    set right  [$bounds xMax]
    set y      [$bounds yMin]
    odb::dbRow_destroy $row
    if {$x1 - $left >= $step} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL \
        [expr {($x1 - $left) / $step}] $step
    }
    if {$right - $x2 >= $step} {
      set start [expr {$left + (($x2 - $left + $step - 1) / $step) * $step}]
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL \
        [expr {($right - $start) / $step}] $step
    }
  }
}

# -----------------------------------------------------------------------------
# Die from the quadrant outline
# -----------------------------------------------------------------------------
set quadrant [[ord::get_db] findMaster $quadrant_master]
if {$quadrant eq "NULL"} {
  error "floorplan: no abstract of $quadrant_master"
}
set quadrant_width  [microns [$quadrant getWidth]]
set quadrant_height [microns [$quadrant getHeight]]

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The south band's top lies on a row; the die's height is then made up of
# whole rows above it
set die_width  [snap_up [expr {2 * $quadrant_width + $arm + 2 * $band}] $site_width]
set die_height [expr {(2 * $quadrant_height + $arm + $band) / (1.0 - $south_share)}]
set south_top  [snap_up [expr {$south_share * $die_height}] $row_height]
set die_height [snap_up [expr {$south_top + 2 * $quadrant_height + $arm + $band}] $row_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

puts [format "floorplan: die %.3f x %.3f um, quadrant %.3f x %.3f um, south band %.3f um" \
  $die_width $die_height $quadrant_width $quadrant_height $south_top]

# -----------------------------------------------------------------------------
# Quadrants around the spine
# -----------------------------------------------------------------------------
# West quadrants stand on the band's edge, east ones one arm further; each
# copy moves onto the track grid, which narrows its arm slightly (the south
# ones move up, so the south band and keep-out keep their share)
set west_x  $band
set east_x  [on_track [expr {$west_x + $quadrant_width + $arm}] $quadrant_width 1 $track_m5]
set south_y [on_track $south_top $quadrant_height 1 $track_m4 up]
set north_y [on_track [expr {$south_y + $quadrant_height + $arm}] $quadrant_height 0 $track_m4]

foreach {name corner orientation} $quadrants {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no quadrant instance $name"
  }
  set x [expr {[string index $corner 1] eq "w" ? $west_x : $east_x}]
  set y [expr {[string index $corner 0] eq "s" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-10s %s at %9.3f %9.3f" $name $orientation $x $y]
}

set arm_centre_x [expr {($west_x + $quadrant_width + $east_x) / 2.0}]

# -----------------------------------------------------------------------------
# South-east keep-out
# -----------------------------------------------------------------------------
# At least one eighth of each side; its height equals the south band's
set keepout_x [expr {$die_width - [snap_up [expr {$keepout_share * $die_width}] $site_width]}]
set keepout   [list $keepout_x 0 $die_width $south_top]

# -----------------------------------------------------------------------------
# South band SRAMs
# -----------------------------------------------------------------------------
set sram        [[ord::get_db] findMaster $sram_master]
set sram_width  [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

# Top SRAMs by the last number in their name (the quadrants' own are inside
# the abstracts)
set srams {}
foreach inst [insts_of_master $sram_master] {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {![llength $numbers]} {
    error "floorplan: no index in SRAM name [$inst getName]"
  }
  dict set srams [scan [lindex $numbers end] %d] $inst
}
if {[lsort -integer [dict keys $srams]] ne [lsort -integer $sram_order]} {
  error "floorplan: top SRAMs [lsort -integer [dict keys $srams]], expected $sram_order"
}

# The clock gap lies under the vertical arm; the fuse pins take the edge
# between the east block and the keep-out. The channels narrow (down to
# sram_channel_min) where the band is short of width: the east block's room
# sets them, since the keep-out takes the band's east end.
set east_block_x [snap_up [expr {$arm_centre_x + $clock_gap / 2.0}] $site_width]
set east_room    [expr {$keepout_x - $fuse_zone_min - $east_block_x}]
set sram_channel [expr {min($sram_channel, ($east_room - 4 * $sram_width - $sram_gap) / 2.0)}]
set sram_channel [snap_down $sram_channel $site_width]
set pair_width   [expr {2 * $sram_width + $sram_channel}]
set block_width  [expr {2 * $pair_width + $sram_gap}]
set west_block_x [snap_down [expr {$arm_centre_x - $clock_gap / 2.0 - $block_width}] $site_width]
set fuse_zone    [expr {$keepout_x - $east_block_x - $block_width}]
if {$sram_channel < $sram_channel_min || $west_block_x < 0} {
  error [format "floorplan: no room in the south band (SRAM channels %.1f um)" $sram_channel]
}
puts [format "floorplan: SRAM channels %.3f um, fuse zone %.3f um" $sram_channel $fuse_zone]

# MX and R180 flip the SRAM's pin column, so its origin moves onto the M4 grid
set sram_y [on_track 0.048 $sram_height 1 $track_m4]
set slot 0
foreach index $sram_order {
  set inst [dict get $srams $index]
  set x [expr {$slot < 4 ? $west_block_x : $east_block_x}]
  set x [expr {$x + ($slot % 4 / 2) * ($pair_width + $sram_gap)}]
  if {$slot % 2} {
    set x [expr {$x + $sram_width + $sram_channel}]
    set orientation MX
  } else {
    set orientation R180
  }
  set x [snap_down $x $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: SRAM %d %-40s %s at %9.3f %9.3f" $index [$inst getName] \
    $orientation $x $sram_y]
  incr slot
}

# -----------------------------------------------------------------------------
# Rows and blockages
# -----------------------------------------------------------------------------
# The rows above the keep-out start two rows higher, so that their lowest
# rail lies clear of the keep-out's blockage and can be joined from M5
lassign $keepout x1 y1 x2 y2
cut_rows_in [list $x1 $y1 $x2 [expr {$y2 + 2 * $row_height}]]

# Keep-out: no cells, and no wires on any routing layer
placement_blockage $keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
}

# No top cell over a quadrant
foreach {name corner orientation} $quadrants {
  set bounds [[$block findInst $name] getBBox]
  placement_blockage [list [microns [$bounds xMin]] [microns [$bounds yMin]] \
    [microns [$bounds xMax]] [microns [$bounds yMax]]]
}

# Every port keeps its own buffer: repair took the buffers of two fuse pins
# away and left the pins on a register's D (sign-off's port_buffers, run 011)
hook keep_port_buffers

# Long late nets may take wider wires at global route
hook wide_late_nets $wide_late_nets
