# -----------------------------------------------------------------------------
# floorplan.tcl
# Quadrant outline, rows and SRAM columns
# -----------------------------------------------------------------------------
# Sourced by the shared floorplan stage after the netlist is linked. Sizes
# follow settings.tcl; the SRAMs and their order are found by query.

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAMs by index
# -----------------------------------------------------------------------------
set srams {}
foreach inst [insts_of_master $sram_master] {
  if {![regexp $sram_pattern [$inst getName] -> index]} {
    error "floorplan: no SRAM index in [$inst getName]"
  }
  dict set srams $index $inst
}
set sram_count [dict size $srams]
if {$sram_count == 0 || $sram_count % 3 != 0} {
  error "floorplan: $sram_count SRAMs, expected three a row"
}
set rows [expr {$sram_count / 3}]

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width  [microns [$sram_master_db getWidth]]
set sram_height [microns [$sram_master_db getHeight]]

# Channel A holds rows 0 .. per_channel-1 from north to south, channel B the
# last per_channel rows from south to north, so that the rows that link
# across the middle columns both sit at the south end. With an odd count the
# middle row sits at the south end between the channels, in the gap under
# the middle columns, with one SRAM at the foot of each outer column and one
# under the channel A middle column.
set per_channel [expr {$rows / 2}]
set middle_row  [expr {$rows % 2 ? $per_channel : -1}]
set channel_rows {{} {}}
for {set row 0} {$row < $rows} {incr row} {
  if {$row < $per_channel} {
    lset channel_rows 0 [linsert [lindex $channel_rows 0] end $row]
  } elseif {$row != $middle_row} {
    lset channel_rows 1 [linsert [lindex $channel_rows 1] end $row]
  }
}
set outer_count [expr {(3 * $per_channel + 1) / 2}]
set inner_count [expr {3 * $per_channel - $outer_count}]
set slot_count  [expr {$outer_count + ($middle_row >= 0)}]

# -----------------------------------------------------------------------------
# Outline from the cell area
# -----------------------------------------------------------------------------
# Flops count at the size of their scan twins, which the swap puts in next
set cell_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([0-9])_(.*)$} $name -> edge size rest]} {
    set twin [$db findMaster SDF${edge}x${size}_$rest]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set column_height [expr {$slot_count * $sram_height + ($slot_count - 1) * $sram_gap}]
set band          [snap_up $port_band $y_grid]
set core_height   [snap_up [expr {$band + $macro_halo + $column_height}] $y_grid]
set core_width    [expr {$cell_area / $utilization / $core_height}]
set channel       [expr {max($min_channel, ($core_width - 4 * $sram_width) / 2.0)}]
set channel       [snap_up $channel $x_grid]
set core_width    [snap_up [expr {4 * $sram_width + 2 * $channel}] $x_grid]
set die_width     [expr {$core_width + 2 * $core_margin}]
set die_height    [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: %d SRAMs, %d rows, cell area %.1f um2 (SRAMs and scan twins included)" \
  $sram_count $rows $cell_area]
puts [format "floorplan: core %.3f x %.3f um, channels %.3f um, port band %.2f um, utilization %.3f" \
  $core_width $core_height $channel $band [expr {$cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name

# -----------------------------------------------------------------------------
# SRAM columns
# -----------------------------------------------------------------------------
set core_left   $core_margin
set core_top    [expr {$core_margin + $core_height}]
set sram_bottom [expr {$core_top - $column_height}]

# West edge of each column, west to east
set column_x [list \
  $core_left \
  [expr {$core_left + $sram_width + $channel}] \
  [expr {$core_left + 2 * $sram_width + $channel}] \
  [expr {$core_left + 3 * $sram_width + 2 * $channel}]]
set column_orient {MY R0 MY R0}

# Spans of channel A, the middle column pair and channel B, for the pins
set channels [list \
  [list [expr {$core_left + $sram_width}] [lindex $column_x 1]] \
  [list [expr {[lindex $column_x 2] + $sram_width}] [lindex $column_x 3]]]
set middle_span [list [lindex $column_x 1] [expr {[lindex $column_x 2] + $sram_width}]]

# Slot k of a column lies k SRAMs and gaps below the north edge
proc slot_y {k} {
  global core_top sram_height sram_gap
  return [expr {$core_top - ($k + 1) * $sram_height - $k * $sram_gap}]
}

# Slots {column k} of a channel from north to south, the outer column first
# where both stand level
proc channel_slots {outer inner} {
  global outer_count inner_count
  set slots {}
  for {set k 0} {$k < $outer_count} {incr k} {
    lappend slots [list $outer $k]
    if {$k < $inner_count} {
      lappend slots [list $inner $k]
    }
  }
  return $slots
}

# Rows of channel B count from the south, so its slots go in reverse
set row_slots {}
foreach channel_index {0 1} slots [list [channel_slots 0 1] [lreverse [channel_slots 3 2]]] {
  set next 0
  foreach row [lindex $channel_rows $channel_index] {
    dict set row_slots $row [lrange $slots $next [expr {$next + 2}]]
    incr next 3
  }
}
if {$middle_row >= 0} {
  dict set row_slots $middle_row [list \
    [list 0 $outer_count] [list 1 $inner_count] [list 3 $outer_count]]
}

set placement {}
dict for {row slots} $row_slots {
  for {set kind 0} {$kind < 3} {incr kind} {
    set index [expr {3 * $row + $kind}]
    lassign [lindex $slots $kind] column k
    set inst [dict get $srams $index]
    set x [lindex $column_x $column]
    set y [snap_down [slot_y $k] $macro_y_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [lindex $column_orient $column] -exact
    $inst setPlacementStatus FIRM
    lappend placement [format "%2d  row %d  kind %d  column %d  %s  %8.3f %8.3f" \
      $index $row $kind $column [lindex $column_orient $column] $x $y]
  }
}

# The margin above the middle pair is no way across: the channels meet
# through the gaps between SRAMs and over the port band
set middle_left  [lindex $column_x 1]
set middle_right [expr {[lindex $column_x 2] + $sram_width}]
set tech [[ord::get_db] getTech]
foreach layer $crossing_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $middle_left] [dbu $core_top] [dbu $middle_right] [dbu $die_height]
}

set report [open $report_dir/2_floorplan_srams.txt w]
puts $report "# SRAM  row  kind  column  orientation  x y (um)"
puts $report [join $placement "\n"]
close $report
