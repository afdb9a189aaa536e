# lfc_cluster: the TARBES-LFC cluster top level (limits of the specification)
kind = "block"
kit = "asap7"
cells = 56000                      # ceiling: twice the estimate of 28,000 cells of the top's own

[limits]
ir_drop_pct = 1.2                  # the top's share of the 3% static drop; each quadrant holds 1.8%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 5.0     # each configuration SRAM counts 5 mW

[timing]
max_delay_ns = 0.8                 # bound on a crossing or an asynchronous input

# Clocks by mode
[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, functional mode
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["nbw_*", "nbe_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fsync_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports, 40% of whichever clock times them
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port: drive and load in both modes, budgets in shift
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput of the sustained workload
[[goal]]
figure = "bench_lut_evals_per_row_cycle"
min = 16.0

# Outline at 57% starting utilization: about 173,500 um2 of cells, taps and
# SRAMs over both levels at placement, divided by 0.57
[[goal]]
figure = "die_area_um2"
max = 305000
