# -----------------------------------------------------------------------------
# settings.mk
# Make settings of the quadrant partition
# -----------------------------------------------------------------------------

lfc_quadrant_THREADS   := 8
lfc_quadrant_PNR_SLVT  := 1
