# -----------------------------------------------------------------------------
# unannotated.sdc
# Quadrant constraints, timed with parasitics of the clock port alone
# -----------------------------------------------------------------------------
# fails: parasitics
# env: FLAT_SPEF=tests/cases/flat/clock_port.spef

source constraints/lfc_quadrant.sdc
