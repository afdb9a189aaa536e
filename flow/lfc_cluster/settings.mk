# -----------------------------------------------------------------------------
# settings.mk
# Make settings of the cluster top
# -----------------------------------------------------------------------------

lfc_cluster_THREADS    := 8
lfc_cluster_PNR_SLVT   := 1
lfc_cluster_BLACKBOXES := lfc_quadrant

# The quadrant as a hard macro: the LEF of its abstract and a timing view a
# corner, in whichever case of the corner's name the abstract writes
lfc_cluster_ABSTRACT := $(BUILD_ROOT)/lfc_quadrant/abstract
lfc_cluster_view = $(or $(firstword $(wildcard $(lfc_cluster_ABSTRACT)/lfc_quadrant_$(1).lib \
                     $(lfc_cluster_ABSTRACT)/lfc_quadrant_$(2).lib)),$(lfc_cluster_ABSTRACT)/lfc_quadrant_$(1).lib)
lfc_cluster_LEFS    := $(lfc_cluster_ABSTRACT)/lfc_quadrant.lef
lfc_cluster_BLOCK_GDS := $(BUILD_ROOT)/lfc_quadrant/final.gds
lfc_cluster_LIBS_SS := $(call lfc_cluster_view,ss,SS)
lfc_cluster_LIBS_TT := $(call lfc_cluster_view,tt,TT)
lfc_cluster_LIBS_FF := $(call lfc_cluster_view,ff,FF)

# The views' content enters the top's floorplan stamp, so that a new abstract
# redoes the top. Only the timing views are named: the LEF has a rule of its
# own, which would rebuild the quadrant.
$(BUILD_ROOT)/lfc_cluster/2_floorplan.odb.md5: $(wildcard $(lfc_cluster_ABSTRACT)/lfc_quadrant_*.lib)
