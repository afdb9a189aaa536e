# -----------------------------------------------------------------------------
# tight_uncertainty.sdc
# Quadrant constraints with half the fold period as uncertainty
# -----------------------------------------------------------------------------
# fails: setup-func
# says: worst slack -([3-9][0-9]{2}|[0-9]{4,})\.

source constraints/lfc_quadrant.sdc

set_clock_uncertainty -setup 420 [all_clocks]
