# -----------------------------------------------------------------------------
# quadrant_uncounted.tcl
# Cluster share without the quadrant's placed DEF
# -----------------------------------------------------------------------------
# level: lfc_cluster
# env: QUADRANT_DEF=build/checks/cases/no_such_quadrant.def
# fails: slvt_cluster
