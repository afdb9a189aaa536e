# -----------------------------------------------------------------------------
# lfc_quadrant.sdc
# Quadrant constraints, func and shift modes
# -----------------------------------------------------------------------------
# Units: ps and fF. The mode comes from SIGNOFF_MODE (func by default).
# SDC_NO_DRIVERS leaves out the driving cells, for the timing views that the
# level above reads. SDC_SCAN_FREE leaves scan_en free in func mode, for the
# layout steps, so that its buffer tree and the hold of the chains get repaired.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

set with_drivers 1
if {[info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS)} {
  set with_drivers 0
}
set scan_free 0
if {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)} {
  set scan_free 1
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
if {$mode eq "shift"} {
  set fclk_period 10000
} else {
  set fclk_period 833
}

create_clock -name fclk -period $fclk_period [get_ports fclk]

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
if {$with_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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
# Every timed input comes from a register of the top beside the horizontal
# arm, and every output goes to one: the global-switch registers (gs_in,
# gs_out) and the sequencer and loader registers of the south band (seq_*,
# ld_*, frst_n). The top times its own pins at 333 ps of 833 (40%), so the
# quadrant leaves the same share outside for inputs. An output crosses the
# vertical arm to the far quadrant's global-switch choice in the worst case,
# so half the period stays outside for outputs. In shift mode every port
# leaves 40% of the 10 ns period outside, as the top does.
source /opt/signoff/sdc.tcl
set fclk_outside [at_mean_arrival fclk]

set data_inputs  [get_ports {frst_n seq_valid seq_fold* ld_* gs_in*}]
set data_outputs [get_ports gs_out*]
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  set input_budget  [expr {0.40 * $fclk_period}]
  set output_budget [expr {0.40 * $fclk_period}]
} else {
  set input_budget  [expr {0.40 * $fclk_period}]
  set output_budget [expr {0.50 * $fclk_period}]
}
set scan_budget [expr {0.40 * $fclk_period}]

# Fold interface
set_input_delay  {*}$fclk_outside -max $input_budget  $data_inputs
set_input_delay  {*}$fclk_outside -min 0              $data_inputs
set_output_delay {*}$fclk_outside -max $output_budget $data_outputs
set_output_delay {*}$fclk_outside -min 0              $data_outputs

# Scan ports
set_input_delay  {*}$fclk_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$fclk_outside -min 0            $scan_inputs
set_output_delay {*}$fclk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$fclk_outside -min 0            $scan_outputs

if {$mode ne "shift"} {
  # scan_in reaches only the SI pins of the scan flops, which the low scan_en
  # of this mode leaves unselected; hold into them stays timed
  set_false_path -setup -from [get_ports scan_in*]
}
if {$scan_free} {
  # Layout steps only: scan_en is held in either mode at sign-off, so its
  # setup to the SE pins at the fold clock is never real; its tree still
  # gets built to the slew limits
  set_false_path -setup -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Static inputs
# -----------------------------------------------------------------------------
# fuse_repair is set before the fold reset is released and never changes
# while the fabric runs; its pin registers only need to settle within the
# specification's bound on asynchronous inputs, and no hold applies.
set_max_delay 800 -ignore_clock_latency -from [get_ports fuse_repair*]
# Static, as above: the value never changes near a clock edge
set_false_path -hold -from [get_ports fuse_repair*]

# The rows' repair settings (site_shift) follow fuse_repair two edges later,
# through the pin registers alone, and fuse_repair changes only while the
# fold reset holds. A new setting therefore settles before the fabric runs
# and never changes while it does, so its paths into the repair multiplexers
# have no setup check in function mode (make prove-site-shift proves the
# two-edge delay, and the bench asserts the fuse rule at the pins). A
# multicycle path would not serve: through the transparent latches behind
# the multiplexers its second cycle passed on as borrowed time (-595.9 ps at
# global route). Hold stays timed. In shift mode these flops shift scan
# data like any other.
if {$mode eq "func"} {
  set repair_settings [get_cells *.u_row.site_shift*]
  # Static while the fabric runs, as above
  set_false_path -setup -from $repair_settings
}
