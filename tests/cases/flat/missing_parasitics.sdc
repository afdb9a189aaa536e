# -----------------------------------------------------------------------------
# missing_parasitics.sdc
# Quadrant constraints, with a parasitics file that does not exist
# -----------------------------------------------------------------------------
# fails: inputs
# env: FLAT_SPEF=tests/cases/flat/none.spef

source constraints/lfc_quadrant.sdc
