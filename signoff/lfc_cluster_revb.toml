# -----------------------------------------------------------------------------
# lfc_cluster_revb.toml
# Sign-off configuration of revision B's top level
# -----------------------------------------------------------------------------
include  = ["signoff/lfc_cluster.limits.toml", "signoff/lfc_cluster_shared.toml"]
name     = "lfc_cluster_revb"
design   = "design.json"
patience = 4

[files]
synth = "build/lfc_cluster/synth.v"
def   = "build/lfc_cluster_revb/final.def"
gds   = "build/lfc_cluster_revb/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lfc_cluster_revb.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lfc_cluster_revb.sdc"]

# -----------------------------------------------------------------------------
# Chip link on the east edge
# -----------------------------------------------------------------------------
# Revision B gives the link half the period outside. The locked entry of
# revision A is matched first, so the 417 ps itself is held by the
# constraints and the project's own check of the pin plan.
[[timing.port]]
name       = "link_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# -----------------------------------------------------------------------------
# ECO bounds
# -----------------------------------------------------------------------------
# The clock tree is revision A's: no clock cell is added, moved or resized.
# The link registers leave the north band's leaves for the east band's, so
# their sinks are the only change that the tree may show.
[frozen]
start  = "build/lfc_cluster/final.def"
keep   = ["clock_tree"]
except = ["u_link_port.*"]
reason = "the chip link's port registers move from the north band's clock leaves to the east band's, which revision A sized for them"

# Added and moved cells: at most 8% of revision A's 36,160 placed cells
[[goal]]
figure = "eco_cells_added_moved"
value  = "cells_added + cells_moved"
max    = 2892
