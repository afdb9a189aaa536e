# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# -----------------------------------------------------------------------------
# One chain for each scan_in port, all on the one fold clock. The scan flops
# are ordered along a serpentine of vertical stripes over the core and cut
# into chains of equal length; inside a chain the falling-edge flops (SDFL)
# come first, so that every flop shifts once a cycle. Latches and the reset
# synchronizer's flops are no scan flops and stay out. The chain list goes to
# scan_chains.txt beside the database.

set block [ord::get_db_block]
set stripe [dbu 10.0]

# Registers that the floorplan held for the first global placement are free
# again for legalization and repair
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "scan_stitch: $released registers released after the first global placement"

# Chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan_stitch: no scan_in ports"
}

# Scan flops in serpentine order
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {$x / $stripe}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend flops [list $column $key $edge $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Returns the net on an output pin, made if the pin has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set report [open $build_dir/scan_chains.txt w]
puts $report "# chain  scan_in  scan_out  flops  falling  rising"
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set falling [lsearch -all -inline -index 2 $members L]
  set rising  [lsearch -all -inline -index 2 $members H]
  set ordered [concat $falling $rising]

  # Chain input
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $ordered] [llength $falling] [llength $rising]"
  foreach entry $ordered {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
    puts $report "  [$inst getName] [lindex $entry 2]"
  }

  # Chain output: the port's driver, a buffer or a tie cell in the netlist,
  # now takes the last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set driver "NULL"
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$driver_inst ne "NULL" && [string match BUF* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    $out_port disconnect
    $out_port connect $previous
  }
}
close $report

# Tie cells left without loads
foreach inst [insts_of_master TIE*] {
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

puts "scan_stitch: $total flops in $chain_count chains"
