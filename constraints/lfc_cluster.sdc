# -----------------------------------------------------------------------------
# lfc_cluster.sdc
# Cluster top constraints, func and shift modes
# -----------------------------------------------------------------------------
# Units: ps and fF. The mode comes from SIGNOFF_MODE (func by default).
# SDC_SCAN_FREE leaves scan_en free in func mode, for the layout steps, so
# that its buffer tree and the hold of the chains get repaired.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

set scan_free 0
if {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)} {
  set scan_free 1
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
if {$mode eq "shift"} {
  set fclk_period 10000
  set cclk_period 10000
} else {
  set fclk_period 833
  set cclk_period 5000
}

# Fold clock
create_clock -name fclk -period $fclk_period [get_ports fclk]

# Configuration clock
create_clock -name cclk -period $cclk_period [get_ports cclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
if {$mode eq "shift"} {
  # Shift mode: scan_en held high, so the chains and their hold are timed
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_free} {
  # Functional mode: scan_en held low, the chains are timed in shift mode
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The configuration SRAM has a typical timing view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set fclk_outside [at_mean_arrival fclk]
set cclk_outside [at_mean_arrival cclk]

set link_inputs   [get_ports link_in*]
set link_outputs  [get_ports link_out*]
set nb_inputs     [get_ports {nbw_in* nbe_in*}]
set nb_outputs    [get_ports {nbw_out* nbe_out*}]
set fsync_inputs  [get_ports fsync_in]
set rp_inputs     [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set rp_outputs    [get_ports {rp_ack rp_rdata*}]

# The top cclk chain is the last one; every other chain is on fclk
set chains           [llength [get_ports scan_in*]]
set cclk_chain       [expr {$chains - 1}]
set fclk_scan_inputs  {}
set fclk_scan_outputs {}
for {set chain 0} {$chain < $cclk_chain} {incr chain} {
  lappend fclk_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend fclk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set cclk_scan_inputs  [get_ports "scan_in\[$cclk_chain\]"]
set cclk_scan_outputs [get_ports "scan_out\[$cclk_chain\]"]

set fclk_scan_budget [expr {0.40 * $fclk_period}]
set cclk_scan_budget [expr {0.40 * $cclk_period}]

if {$mode eq "shift"} {
  set link_budget  4000
  set nb_budget    4000
  set fsync_budget 4000
  set rp_budget    4000
} else {
  set link_budget  333
  set nb_budget    290
  set fsync_budget 375
  set rp_budget    2500
}

# Chip link, north edge
set_input_delay  {*}$fclk_outside -max $link_budget $link_inputs
set_input_delay  {*}$fclk_outside -min 0            $link_inputs
set_output_delay {*}$fclk_outside -max $link_budget $link_outputs
set_output_delay {*}$fclk_outside -min 0            $link_outputs

# Neighbour tracks, west and east edges
set_input_delay  {*}$fclk_outside -max $nb_budget $nb_inputs
set_input_delay  {*}$fclk_outside -min 0          $nb_inputs
set_output_delay {*}$fclk_outside -max $nb_budget $nb_outputs
set_output_delay {*}$fclk_outside -min 0          $nb_outputs

# Fold sync
set_input_delay {*}$fclk_outside -max $fsync_budget $fsync_inputs
set_input_delay {*}$fclk_outside -min 0             $fsync_inputs

# Register port
set_input_delay  {*}$cclk_outside -max $rp_budget $rp_inputs
set_input_delay  {*}$cclk_outside -min 0          $rp_inputs
set_output_delay {*}$cclk_outside -max $rp_budget $rp_outputs
set_output_delay {*}$cclk_outside -min 0          $rp_outputs

# Scan chains
set_input_delay  {*}$fclk_outside -max $fclk_scan_budget $fclk_scan_inputs
set_input_delay  {*}$fclk_outside -min 0                 $fclk_scan_inputs
set_output_delay {*}$fclk_outside -max $fclk_scan_budget $fclk_scan_outputs
set_output_delay {*}$fclk_outside -min 0                 $fclk_scan_outputs
set_input_delay  {*}$cclk_outside -max $cclk_scan_budget $cclk_scan_inputs
set_input_delay  {*}$cclk_outside -min 0                 $cclk_scan_inputs
set_output_delay {*}$cclk_outside -max $cclk_scan_budget $cclk_scan_outputs
set_output_delay {*}$cclk_outside -min 0                 $cclk_scan_outputs

if {$mode ne "shift"} {
  # scan_in reaches only the SI pins of the scan flops and the quadrants'
  # chains, which the low scan_en of this mode leaves unselected; hold into
  # them stays timed
  set_false_path -setup -from [get_ports scan_in*]
  # scan_out carries a chain's last flop, which only the tester samples, and
  # only while shifting at the shift period; hold stays timed
  set_false_path -setup -to [get_ports scan_out*]
}

# Scan enable reaches both domains
set_input_delay {*}$fclk_outside -max $fclk_scan_budget [get_ports scan_en]
set_input_delay {*}$fclk_outside -min 0                 [get_ports scan_en]
set_input_delay {*}$cclk_outside -max $cclk_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$cclk_outside -min 0                 -add_delay [get_ports scan_en]

if {$scan_free} {
  # Layout steps only: scan_en is held in either mode at sign-off, so its
  # setup to the SE pins at the fold clock is never real; its tree still
  # gets built to the slew limits. Left timed, it missed by 2.1 ns across
  # the die and took the repair's effort from the real paths.
  set_false_path -setup -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
set crossing_bound 800

# Register port to fold domain: request level through a two-flop
# synchronizer, lane data and address held stable in cclk registers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks fclk]
# Asynchronous clocks: a hold check across the crossing has no meaning
set_false_path -hold -from [get_clocks cclk] -to [get_clocks fclk]

# Fold domain back to the register port: acknowledge level, error flag and
# status through synchronizers, flags held with the acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks cclk]
# Asynchronous clocks: a hold check across the crossing has no meaning
set_false_path -hold -from [get_clocks fclk] -to [get_clocks cclk]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
set raw_resets [get_ports {frst_n crst_n}]
set fuses      [get_ports fuse_repair*]

# Raw resets assert asynchronously at the reset synchronizers; the bound keeps
# the release skew between the two synchronizer stages within the crossing limit
set_max_delay $crossing_bound -ignore_clock_latency -from $raw_resets
# Raw resets have no clock outside, so a removal check against one is void
set_false_path -hold -from $raw_resets

# Fuse settings are static after power-up and are registered at the pins on
# fclk; the bound only keeps their wires short
set_max_delay $crossing_bound -ignore_clock_latency -from $fuses
# Static fuse settings never change while the fold clock runs
set_false_path -hold -from $fuses
