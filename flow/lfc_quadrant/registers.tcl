# -----------------------------------------------------------------------------
# registers.tcl
# Lane assembly registers placed in the port band
# -----------------------------------------------------------------------------
# The 256 lane registers drive the write data of all 21 SRAMs. Left free,
# timing-driven placement drew them into channel B, so the write data trees
# of channels A and C climbed channel B and crossed through the SRAM gaps
# (3,010 of their 4,204 buffers stood in channel B in run 020). They stand
# at the foot of lane_channel in the port band instead, held FIRM through the
# first global placement, so that each channel's tree climbs its own channel.
# The scan stitching releases them before legalization. On the outline of
# run 027 this took global route from -110.7 ps, with hold 85.9 ps short, to
# -59.9 ps with hold met.

set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^(SDF|DFF)[HL]} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Register that drives a net, through buffers and inverters
proc driving_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# -----------------------------------------------------------------------------
# Lane registers
# -----------------------------------------------------------------------------
set lanes [dict create]
foreach sram [insts_of_master $sram_master] {
  foreach iterm [$sram getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
    set register [driving_register [$iterm getNet]]
    if {$register eq ""} {
      error "registers: no register drives [$sram getName]/[[$iterm getMTerm] getName]"
    }
    dict set lanes [$register getName] $register
  }
}

# -----------------------------------------------------------------------------
# Block at the foot of the channel
# -----------------------------------------------------------------------------
# Rows of the port band, top row first, with the spans that taps hold
lassign [lindex $channels $lane_channel] channel_x1 channel_x2
set band_top [dbu [expr {$core_margin + $band}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend held([$box yMin]) [list [$box xMin] [$box xMax]]
}
set band_rows {}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] > $band_top} continue
  lappend band_rows [list [$bounds yMin] [$bounds xMin] [$row getOrient]]
}
set band_rows [lsort -integer -decreasing -index 0 $band_rows]

set x1 [dbu $channel_x1]
set x2 [dbu $channel_x2]
set queue [lsort -dictionary [dict keys $lanes]]
set placed 0
foreach row $band_rows {
  lassign $row row_y row_x0 row_orient
  set spans [expr {[info exists held($row_y)] ? [lsort -integer -index 0 $held($row_y)] : {}}]
  set x [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
  while {[llength $queue]} {
    set inst [dict get $lanes [lindex $queue 0]]
    set master [$inst getMaster]
    # Width of the scan twin, which replaces a plain flop after this step
    if {[regexp {^DFF([HL])QNx([0-9]+)_(.*)$} [$master getName] -> edge size rest]} {
      set twin [[ord::get_db] findMaster SDF${edge}x${size}_$rest]
      if {$twin ne "NULL"} {
        set master $twin
      }
    }
    set width [$master getWidth]
    foreach span $spans {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$row_x0 + (($high - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      }
    }
    if {$x + $width > $x2} break
    $inst setOrient $row_orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
    set queue [lrange $queue 1 end]
    incr placed
  }
  if {![llength $queue]} break
}
if {[llength $queue]} {
  error "registers: [llength $queue] lane registers found no room in the port band"
}
puts [format "registers: %d lane registers at the foot of channel %s" $placed \
  [string index ABC $lane_channel]]
