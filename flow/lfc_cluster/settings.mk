# -----------------------------------------------------------------------------
# settings.mk
# Make settings of the cluster top
# -----------------------------------------------------------------------------

lfc_cluster_THREADS    := 8
lfc_cluster_PNR_SLVT   := 1
lfc_cluster_BLACKBOXES := lfc_quadrant

# The quadrant's timing views enter the top's floorplan stamp, so that a new
# abstract redoes the top. Its LEF is made with them; it is not named here,
# since its own rule would rebuild the quadrant.
lfc_cluster_ABSTRACT := $(wildcard $(BUILD_ROOT)/lfc_quadrant/abstract/lfc_quadrant_*.lib)
$(BUILD_ROOT)/lfc_cluster/2_floorplan.odb.md5: $(lfc_cluster_ABSTRACT)

# Every step of the top, pictures included, reads the quadrant's LEF
lfc_cluster_MACRO_LEFS := $(MACRO_LEFS) $(BUILD_ROOT)/lfc_quadrant/abstract/lfc_quadrant.lef
$(BUILD_ROOT)/lfc_cluster/%: MACRO_LEFS := $(lfc_cluster_MACRO_LEFS)
