# -----------------------------------------------------------------------------
# revision_a_budgets.sdc
# Bad case: revision A's 333 ps link budgets
# -----------------------------------------------------------------------------
# fails: budgets

source constraints/lfc_cluster.sdc
