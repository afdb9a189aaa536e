# -----------------------------------------------------------------------------
# clock_ports.tcl
# Clock arrivals of the port registers, and early subtrees delayed
# -----------------------------------------------------------------------------

# A level's settings.tcl may set any of these first
proc eco_default {name value} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}

# Registers on port paths are held this near the mean arrival: sign-off
# allows 5% of the period. Ports held constant at sign-off are left out.
eco_default eco_port_spread  30
eco_default eco_static_ports {scan_en}

# Clock subtrees whose port registers all arrive early are delayed by
# buffers ahead of their driver, up to a count each, until those registers
# centre on the mean arrival
eco_default eco_subtree_cell  BUFx2_ASAP7_75t_L
eco_default eco_subtree_limit 4

# Clock and rising-edge arrival at a pin, midway between early and late, at
# the slow corner: {clock arrival}, or nothing where no clock reaches it
proc pin_clock_arrival {name} {
  set scene {}
  if {[llength [sta::scenes]] > 1} {
    set scene [list -scene slow]
  }
  with_output_to_variable text {
    report_arrival {*}$scene [get_pins $name]
  }
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc pin_arrival {name} {
  set found [pin_clock_arrival $name]
  if {![llength $found]} {
    return ""
  }
  return [lindex $found 1]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  global buffer_masters
  if {![info exists buffer_masters]} {
    set buffer_masters {}
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $buffer_masters $master]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set buffer_masters $master [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
  }
  return [dict get $buffer_masters $master]
}

proc timing_state {} {
  return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min]]
}

# True if setup WNS, TNS and hold WNS are no worse than in state
proc timing_kept {state} {
  lassign $state setup tns hold
  lassign [timing_state] new_setup new_tns new_hold
  return [expr {$new_setup >= $setup - 1e-13 && $new_tns >= $tns - 1e-13 && $new_hold >= $hold - 1e-13}]
}

# Registers at the far ends of port paths, ports held at sign-off left out
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $::eco_static_ports} {
      lappend inputs $port
    }
  }
  set pins [concat [get_fanout -from $inputs -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]
  set block [ord::get_db_block]
  set found {}
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [regexp $::clock_sink_masters [[$inst getMaster] getName]]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# Arrival of every port register's clock pin against the mean of its clock,
# and for each net of the buffered tree above the registers the spread of
# the port registers below and the register count:
# {net {port_min port_max ports registers}}
proc subtree_spreads {clock_name mean} {
  set block [ord::get_db_block]
  set ports {}
  foreach inst [port_registers] {
    dict set ports $inst 1
  }
  set spreads {}
  foreach inst [$block getInsts] {
    if {![regexp $::clock_sink_masters [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [clock_iterm $inst]
    if {$iterm eq ""} {
      continue
    }
    set is_port [dict exists $ports $inst]
    set relative 0.0
    if {$is_port} {
      lassign [pin_clock_arrival [iterm_name $iterm]] clock arrival
      if {$arrival eq ""} {
        continue
      }
      set is_port [expr {$clock eq $clock_name}]
      set relative [expr {$arrival - $mean}]
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      set name [$net getName]
      if {![dict exists $spreads $name]} {
        dict set spreads $name [list 1e9 -1e9 0 0]
      }
      lassign [dict get $spreads $name] low high count registers
      incr registers
      if {$is_port} {
        set low [expr {min($low, $relative)}]
        set high [expr {max($high, $relative)}]
        incr count
      }
      dict set spreads $name [list $low $high $count $registers]
      set driver [net_driver $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $spreads
}

# One buffer between a net's driver and the net above it, named from a
# stage prefix; returns the buffer
proc delay_driver {net name} {
  set block [ord::get_db_block]
  set driver [[net_driver $net] getInst]
  set input [$driver findITerm A]
  set parent [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_subtree_cell] $name]
  set middle [odb::dbNet_create $block "${name}_net"]
  $middle setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $middle
  $input connect $middle
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set ::delayed_nets [$parent getName] 1
  return $buffer
}

# Takes a buffer of delay_driver out again
proc undelay_driver {buffer} {
  set input [$buffer findITerm A]
  set parent [$input getNet]
  set middle [[$buffer findITerm Y] getNet]
  foreach iterm [$middle getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $parent
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $middle
}

# Subtrees whose port registers all arrive over half the spread early, each
# the highest such net in its tree, get buffers ahead of their driver one at
# a time while their earliest port register is still over half the spread
# early, and where guarded while no setup path goes negative that was not.
# Returns the buffers added.
proc delay_early_subtrees {guarded prefix} {
  global eco_port_spread eco_subtree_limit
  set corner {}
  if {[llength [sta::scenes]] > 1} {
    set corner slow
  }
  set clock [get_full_name [lindex [all_clocks] 0]]
  set mean [mean_clock_arrival $clock {*}$corner]
  set half [expr {$eco_port_spread / 2.0}]
  set spreads [subtree_spreads $clock $mean]
  set block [ord::get_db_block]
  set ::delayed_nets {}

  set chosen {}
  dict for {name spread} $spreads {
    lassign $spread low high count
    if {$count == 0 || $high > -$half || $low > -$eco_port_spread} {
      continue
    }
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[dict exists $spreads [$parent getName]]} {
      lassign [dict get $spreads [$parent getName]] parent_low parent_high parent_count
      if {$parent_count > 0 && $parent_high <= -$half && $parent_low <= -$eco_port_spread} {
        set upper [net_driver $parent]
        if {$upper ne "" && [is_buffer [$upper getInst]]} {
          continue
        }
      }
    }
    lappend chosen $name
  }

  set added 0
  foreach name $chosen {
    set net [$block findNet $name]
    lassign [dict get $spreads $name] low high count registers
    set buffers {}
    for {set step 0} {$step < $eco_subtree_limit} {incr step} {
      lassign [timing_state] setup tns
      set buffer [delay_driver $net ${prefix}_clkdly_$added]
      if {$guarded && ([sta::worst_slack_cmd max] < min($setup, 0.0)
                       || [sta::total_negative_slack_cmd max] < $tns - 1e-13)} {
        undelay_driver $buffer
        break
      }
      lappend buffers $buffer
      incr added
      set spread [dict get [subtree_spreads $clock $mean] $name]
      lassign $spread low high
      if {$low >= -$half || $high >= $half} {
        break
      }
    }
    puts [format "eco: %s, %d registers (%d on ports), %d buffers ahead of its driver, port registers now %.1f to %.1f ps from the mean" \
      $name $registers $count [llength $buffers] $low $high]
  }
  return $added
}
