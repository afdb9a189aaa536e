# -----------------------------------------------------------------------------
# lfc_cluster.toml
# Sign-off configuration of the cluster top level
# -----------------------------------------------------------------------------
include  = ["signoff/lfc_cluster.limits.toml", "signoff/lfc_cluster_shared.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/lfc_cluster/synth.v"
def   = "build/lfc_cluster/final.def"
gds   = "build/lfc_cluster/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lfc_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lfc_cluster.sdc"]
