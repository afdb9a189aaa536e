# -----------------------------------------------------------------------------
# ir_joins.tcl
# Static IR drop of the top's grid with each quadrant copy drawing its power
# through every join of its supply straps
# -----------------------------------------------------------------------------
# A quadrant's cells draw their current all along the quadrant's M5 supply
# straps, so the top's grid feeds a copy through every via that joins a top
# M6 strap to one of those straps. This script models that: a small load cell
# stands on each such join, each takes an equal share of the copy's power,
# and the copy itself draws nothing. The top's own cells draw the power that
# the timer gives them at a uniform data activity ACTIVITY (clocks at their
# own rate), and each SRAM MACRO_MW. The grid is fed over its whole top
# layer, M7, which carries the supply pins. The result is the worst drop of
# the net at any pin on it, in percent of the supply, against LIMIT_PCT.
#
# LOAD_SPREAD = joins (the model above) or centre (a bad case: each copy's
# power at the joins of the one M6 strap nearest its centre line).
#
# Environment: LEVEL, BUILD_DIR, LEVEL_DIR, THREADS, LIB_FILES, SDC_FILE,
# RC_FILE, STAGE, NET, VOLTS, QUADRANT_MW, ACTIVITY, MACRO_MW, LIMIT_PCT, OUT.

source flow/common.tcl

set stage      $::env(STAGE)
set net_name   $::env(NET)
set volts      $::env(VOLTS)
set quad_mw    $::env(QUADRANT_MW)
set activity   $::env(ACTIVITY)
set limit      $::env(LIMIT_PCT)
set macro_mw   $::env(MACRO_MW)
set spread     [expr {[info exists ::env(LOAD_SPREAD)] ? $::env(LOAD_SPREAD) : "joins"}]
set out        $::env(OUT)
set base_name  [file rootname $out]
file mkdir [file dirname $out]

load_stage $stage

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set net   [$block findNet $net_name]
if {$net eq "NULL"} {
  error "ir_joins: no net $net_name"
}

# -----------------------------------------------------------------------------
# Joins of each quadrant copy: the top's via cuts whose lower layer is M5,
# inside the copy's outline
# -----------------------------------------------------------------------------
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $quadrant_master} {
    lappend copies $inst
  }
}
if {[llength $copies] != 4} {
  error "ir_joins: [llength $copies] quadrant copies found, 4 expected"
}

proc via_bottom {sbox} {
  if {[set via [$sbox getTechVia]] ne "NULL"} {
    return [[$via getBottomLayer] getName]
  }
  if {[set via [$sbox getBlockVia]] ne "NULL"} {
    return [[$via getBottomLayer] getName]
  }
  return ""
}

set joins [dict create]
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] || [via_bottom $sbox] ne "M5"} continue
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    foreach copy $copies {
      set box [$copy getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        dict lappend joins [$copy getName] [list $x $y]
        break
      }
    }
  }
}

# The bad case keeps only the joins of the row nearest each copy's centre
if {$spread eq "centre"} {
  foreach copy $copies {
    set name [$copy getName]
    set box  [$copy getBBox]
    set cy   [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach join [dict get $joins $name] {
      set d [expr {abs([lindex $join 1] - $cy)}]
      if {$best eq "" || $d < $best} { set best $d }
    }
    set row {}
    foreach join [dict get $joins $name] {
      if {abs([lindex $join 1] - $cy) == $best} { lappend row $join }
    }
    dict set joins $name $row
  }
} elseif {$spread ne "joins"} {
  error "ir_joins: LOAD_SPREAD is joins or centre, not $spread"
}

# -----------------------------------------------------------------------------
# Load cells: a block 0.1 um square with one supply pin on M5, from a LEF
# that this script writes beside its result
# -----------------------------------------------------------------------------
set sig_type [$net getSigType]
set use [expr {$sig_type eq "GROUND" ? "GROUND" : "POWER"}]
set lef_file $base_name.load.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO IR_JOIN_LOAD
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.1 BY 0.1 ;
  PIN $net_name
    DIRECTION INOUT ;
    USE $use ;
    PORT
      LAYER M5 ;
        RECT 0 0 0.1 0.1 ;
    END
  END $net_name
END IR_JOIN_LOAD
END LIBRARY"
close $lef
read_lef $lef_file
set master [$db findMaster IR_JOIN_LOAD]
if {$master eq "NULL"} {
  error "ir_joins: the load cell was not read"
}
set half [expr {[$master getWidth] / 2}]

set load_count 0
foreach copy $copies {
  set name [$copy getName]
  set list [dict get $joins $name]
  if {[llength $list] == 0} {
    error "ir_joins: no join found in $name"
  }
  set watts [expr {$quad_mw * 1e-3 / [llength $list]}]
  set_pdnsim_inst_power -inst $name -power 0.0
  set index 0
  foreach join $list {
    set load [odb::dbInst_create $block $master ir_load_${name}_$index]
    $load setLocation [expr {[lindex $join 0] - $half}] [expr {[lindex $join 1] - $half}]
    $load setPlacementStatus PLACED
    [$load findITerm $net_name] connect $net
    set_pdnsim_inst_power -inst [$load getName] -power $watts
    incr index
    incr load_count
  }
  puts "ir_joins: $name draws [format %.2f $quad_mw] mW over [llength $list] joins"
}

# -----------------------------------------------------------------------------
# Top cells and macros
# -----------------------------------------------------------------------------
# Every other cell draws the timer's power at a uniform data activity, the
# clocks at their own rate; each SRAM draws MACRO_MW
set_power_activity -global -activity $activity -duty 0.5
report_power
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in [list IR_JOIN_LOAD $quadrant_master] || ![$master isBlock]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
}

# -----------------------------------------------------------------------------
# Solve, fed over the top's supply pins
# -----------------------------------------------------------------------------
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
analyze_power_grid -net $net_name -source_type FULL \
  -voltage_file $base_name.voltage.csv -enable_em -em_outfile $base_name.current.csv

# Worst drop over the load pins of the net
set nominal [expr {$sig_type eq "GROUND" ? 0.0 : $volts}]
set worst 0.0
set where ""
set file [open $base_name.voltage.csv r]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] < 6} {
    error "ir_joins: unread line in the voltage file: $line"
  }
  set drop [expr {abs([lindex $fields 5] - $nominal)}]
  if {$drop > $worst} {
    set worst $drop
    set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
  }
}
close $file
set pct [expr {100.0 * $worst / $volts}]
set report [open $out w]
puts $report "net $net_name spread $spread loads $load_count worst_mv [format %.2f [expr {$worst * 1e3}]] pct [format %.3f $pct] at $where"
close $report
set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
puts "$verdict drop-$net_name: [format %.2f [expr {$worst * 1e3}]] mV, [format %.3f $pct]% of [format %.2f $volts] V at $where, with each quadrant copy's [format %.2f $quad_mw] mW spread as '$spread' over [expr {$load_count / 4}] joins a copy; at most $limit%"
if {$verdict eq "FAIL"} {
  exit 1
}
