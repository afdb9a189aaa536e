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

# -----------------------------------------------------------------------------
# Rows to channels
# -----------------------------------------------------------------------------
# SRAM k of the cluster order (3 row + kind) goes to a channel. Channel A
# takes SRAMs until its slots are full; each later channel first takes the
# rest of a split row and then whole rows while they fit. channel_rows lists
# every row that has an SRAM in a channel.
set channel_count 3
set channel_capacity [expr {2 * $column_slots}]
set channel_srams {}
set next 0
for {set c 0} {$c < $channel_count} {incr c} {
  set taken {}
  if {$c == 0} {
    while {$next < $sram_count && [llength $taken] < $channel_capacity} {
      lappend taken $next
      incr next
    }
  } else {
    while {$next < $sram_count && $next % 3 != 0} {
      lappend taken $next
      incr next
    }
    while {$next < $sram_count && [llength $taken] + 3 <= $channel_capacity} {
      lappend taken $next [expr {$next + 1}] [expr {$next + 2}]
      incr next 3
    }
  }
  lappend channel_srams $taken
}
if {$next != $sram_count} {
  error "floorplan: $sram_count SRAMs do not fit three channels of $channel_capacity slots"
}
set channel_rows {}
foreach taken $channel_srams {
  lappend channel_rows [lsort -integer -unique [lmap k $taken {expr {$k / 3}}]]
}
# A row with SRAMs in two channels
set split_rows {}
for {set row 0} {$row < $rows} {incr row} {
  set n 0
  foreach list $channel_rows {
    if {[lsearch -exact $list $row] >= 0} { incr n }
  }
  if {$n > 1} { lappend split_rows $row }
}

# -----------------------------------------------------------------------------
# Outline from the SRAM columns and the die's area and aspect
# -----------------------------------------------------------------------------
if {[llength $sram_gaps] != $column_slots - 1} {
  error "floorplan: [llength $sram_gaps] SRAM gaps for columns of $column_slots"
}
set column_height [expr {$column_slots * $sram_height + [tcl::mathop::+ {*}$sram_gaps]}]
set band          [snap_up $port_band $y_grid]
set core_height   [snap_up [expr {$band + $macro_halo + $column_height}] $y_grid]
set die_height    [expr {$core_height + 2 * $core_margin}]
set square_width  [expr {($die_height - $square_offset) / $square_slope}]
set top_height    [expr {2 * $square_width + $spine_width}]
set top_width     [expr {min($die_area_max / $top_height, $die_aspect_max * $top_height)}]
set widest        [expr {($top_width - $spine_width) / 2.0}]
set columns_width [snap_up [expr {6 * $sram_width}] $x_grid]
set channel       [snap_down [expr {($widest - 2 * $core_margin - $columns_width) / 3.0}] $x_grid]
set core_width    [snap_up [expr {6 * $sram_width + 3 * $channel}] $x_grid]
set die_width     [expr {$core_width + 2 * $core_margin}]

# Cell area, flops at the size of the scan twins that the swap puts in next,
# for the report only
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

puts [format "floorplan: %d SRAMs, %d rows, cell area %.1f um2 (SRAMs and scan twins included)" \
  $sram_count $rows $cell_area]
puts [format "floorplan: core %.3f x %.3f um, channels %.3f um, port band %.2f um, utilization %.3f" \
  $core_width $core_height $channel $band [expr {$cell_area / ($core_width * $core_height)}]]
puts [format "floorplan: cluster die about %.3f x %.3f um (%.0f um2, at most %.0f)" \
  [expr {2 * $die_width + $spine_width}] $top_height \
  [expr {(2 * $die_width + $spine_width) * $top_height}] $die_area_max]
puts "floorplan: channel rows [join $channel_rows { | }], split rows {$split_rows}"

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name

# -----------------------------------------------------------------------------
# SRAM columns
# -----------------------------------------------------------------------------
set core_left   $core_margin
set core_top    [expr {$core_margin + $core_height}]

# West edge of each column, west to east: a west and an east column a channel
set column_x {}
set column_orient {}
set channels {}
for {set c 0} {$c < $channel_count} {incr c} {
  set west [expr {$core_left + $c * (2 * $sram_width + $channel)}]
  set east [expr {$west + $sram_width + $channel}]
  lappend column_x $west $east
  lappend column_orient MY R0
  lappend channels [list [expr {$west + $sram_width}] $east]
}

# Span of the column pair between channels A and B, for the pins
set middle_span [list [lindex $column_x 1] [expr {[lindex $column_x 2] + $sram_width}]]

# Slot k of a column lies k SRAMs and the gaps above it below the north edge
proc slot_y {k} {
  global core_top sram_height sram_gaps
  set above [tcl::mathop::+ 0.0 {*}[lrange $sram_gaps 0 [expr {$k - 1}]]]
  return [expr {$core_top - ($k + 1) * $sram_height - $above}]
}

# Slots {column k} of channel c in fill order: channels A and C from the
# north, B from the south, the west column first at each level. Slots left
# empty are those at the north end, the east column's first in channel B,
# so that the B-C pair is open at the north end.
set placement {}
for {set c 0} {$c < $channel_count} {incr c} {
  set levels {}
  for {set k 0} {$k < $column_slots} {incr k} { lappend levels $k }
  set taken [lindex $channel_srams $c]
  set empty [expr {$channel_capacity - [llength $taken]}]
  set slots {}
  foreach k $levels {
    set pair [list [list [expr {2 * $c}] $k] [list [expr {2 * $c + 1}] $k]]
    if {$c % 2 == 1} {
      set pair [lreverse $pair]
    }
    lappend slots {*}$pair
  }
  # The empty slots at the north end, then the fill order
  set slots [lrange $slots $empty end]
  if {$c % 2 == 1} {
    set slots [lreverse $slots]
  }
  foreach index $taken slot $slots {
    lassign $slot column k
    set inst [dict get $srams $index]
    set x [lindex $column_x $column]
    set y [snap_down [slot_y $k] $macro_y_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [lindex $column_orient $column] -exact
    $inst setPlacementStatus FIRM
    lappend placement [format "%2d  row %d  kind %d  channel %d  column %d  slot %d  %s  %8.3f %8.3f" \
      $index [expr {$index / 3}] [expr {$index % 3}] $c $column $k [lindex $column_orient $column] $x $y]
  }
}

set report [open $report_dir/2_floorplan_srams.txt w]
puts $report "# SRAM  row  kind  channel  column  slot  orientation  x y (um)"
puts $report [join [lsort -dictionary $placement] "\n"]
close $report
