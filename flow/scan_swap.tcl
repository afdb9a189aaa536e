# -----------------------------------------------------------------------------
# scan_swap.tcl
# Flops to their scan twins, scan enable wired
# -----------------------------------------------------------------------------
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same size and
# threshold, under its own name and on its own nets. SE joins scan_en; SI is
# left open for the stitching after the first global placement. The reset
# synchronizer's DFFASRHQN flops have no twin and stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_(.*)$} $master_name -> edge size suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_$suffix]
  if {$twin eq "NULL"} {
    error "scan_swap: $master_name has no scan twin"
  }

  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus $status
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

global_connect
puts "scan_swap: $swapped flops swapped to scan flops"
