# lfc_quadrant: one quadrant partition of the TARBES-LFC cluster (limits of the specification)
kind = "block"
kit = "asap7"
cells = 120000                     # ceiling: twice the estimate of 60,000 cells at 6 tile rows

[limits]
ir_drop_pct = 1.8                  # the quadrant's share of the 3% static drop; the top holds 1.2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 5.0     # each configuration SRAM counts 5 mW

[timing]
max_delay_ns = 0.8                 # bound on a crossing or an asynchronous input

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
