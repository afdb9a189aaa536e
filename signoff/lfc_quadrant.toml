# -----------------------------------------------------------------------------
# lfc_quadrant.toml
# Sign-off configuration of the quadrant partition
# -----------------------------------------------------------------------------
include = "signoff/lfc_quadrant.limits.toml"
design  = "designs/lfc_quadrant.json"
patience = 4

[files]
synth = "build/lfc_quadrant/synth.v"
def   = "build/lfc_quadrant/final.def"
gds   = "build/lfc_quadrant/final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lfc_quadrant.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lfc_quadrant.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Inputs come from top registers beside the horizontal arm and the south
# band, outputs go to the global-switch registers across the arm; the
# derivation stands in the quadrant's constraints.
[[timing.port]]
name = ["frst_n", "seq_*", "ld_*", "gs_in*"]
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "gs_out*"
modes = ["func"]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["fuse_repair"]
reason = "repair fuses are set before the fold reset is released and never change while the fabric runs"

# -----------------------------------------------------------------------------
# Scan and structure
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after the floorplan"

[[allow]]
what   = "latch"
names  = ["*u_latch*"]
reason = "the fold latches are the fabric's two-phase storage between folds"
