# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains by clock domain and location
# -----------------------------------------------------------------------------
# The quadrants' chains pass straight from their top pins through the
# quadrant pins and are left alone. The top's own scan flops are sorted by
# the clock port that reaches them and cut, by x, into one vertical strip for
# each of that domain's chains. A chain runs up the west half of its strip
# and down the east half, so that it starts and ends at the south edge, where
# its pins are; the falling-edge flops take one such loop first, the rising
# ones a second. The chain list goes to scan_chains.txt beside the database.
# This step runs right after the first global placement, so it also
# releases the registers that the floorplan held in place for it.

set block [ord::get_db_block]

# Registers held for the first global placement (registers.tcl) are free
# again for legalization and repair
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "scan_stitch: $released registers released after the first global placement"

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Returns the net on an output pin, made if the pin has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Flops {x y edge inst} in a loop up the west half and down the east half
proc loop_order {flops} {
  set flops [lsort -integer -index 0 $flops]
  set half  [expr {[llength $flops] / 2}]
  set up    [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  return [concat $up $down]
}

# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------
dict for {clock chains} $scan_domains {
  set domain($clock) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists domain($clock)]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  lappend domain($clock) [list [$box xCenter] [$box yCenter] $edge $inst]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain  clock  scan_in  scan_out  flops  falling  rising"
set total 0
dict for {clock chains} $scan_domains {
  set flops [lsort -integer -index 0 $domain($clock)]
  set count [llength $chains]
  set size  [llength $flops]
  incr total $size

  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set members [lrange $flops [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    set falling [lsearch -all -inline -index 2 $members L]
    set rising  [lsearch -all -inline -index 2 $members H]
    set ordered [concat [loop_order $falling] [loop_order $rising]]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach the scan output port untimed
    set last [expr {[llength $ordered] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      if {![string match $sync_first_stage [[lindex $ordered $index 3] getName]]} break
    }
    if {$index != $last} {
      set ordered [concat [lrange $ordered 0 [expr {$index - 1}]] \
        [lrange $ordered [expr {$index + 1}] end] [list [lindex $ordered $index]]]
    }

    # Chain input
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL"} {
      error "scan_stitch: no port scan_in\[$chain\]"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $previous
    }

    puts $report "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $ordered] [llength $falling] [llength $rising]"
    foreach entry $ordered {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
      puts $report "  [$inst getName] [lindex $entry 2]"
    }

    # Chain output: the tie cell or buffer that drove the port in the
    # netlist gives way to the last flop
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    if {$out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      $out_port disconnect
      if {![llength [$out_net getITerms]]} {
        odb::dbNet_destroy $out_net
      }
    }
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

puts "scan_stitch: $total top flops in [llength [concat {*}[dict values $scan_domains]]] chains"
