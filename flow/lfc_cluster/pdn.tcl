# -----------------------------------------------------------------------------
# pdn.tcl
# Cluster power grid: rails, straps, SRAM and quadrant joins
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# Rails follow the rows of the bands and arms. M5 straps stay beside the
# quadrants, which own M1 to M5; M6 and M7 cross the whole die and carry the
# supply pins on M7.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch \
  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch \
  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch \
  -offset $m5_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch \
  -offset 0.513 -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -offset 1.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's rule deck wants more cut spacing than the default via array of
# the M6-M7 straps gives
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# SRAM supply pins run on M4 under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid sram -layers {M4 M5}

# Quadrant supply pins run on M5 under the M6 straps
define_pdn_grid -name quadrant -voltage_domains CORE -macro -cells $quadrant_master \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid quadrant -layers {M5 M6}

pdngen

# Supply pins on M7 only: the grid makes each supply one pin with shapes on
# every layer that reaches the die's edge, so the pin is made again from its
# M7 shapes
foreach net_name {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Registers by the data flow
# -----------------------------------------------------------------------------
# Placed once the pins, taps and grid stand, ahead of the scan swap, which
# keeps their places
source $level_dir/registers.tcl
