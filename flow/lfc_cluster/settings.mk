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

# The views' content enters the stamp of every stage of the top, so that a new
# abstract redoes the top from synthesis: in the floorplan's stamp alone it
# redid only a floorplan that came out the same, and the later stages kept
# the placement made on the old views. Only the timing views are named: the
# LEF has a rule of its own, which would rebuild the quadrant.
lfc_cluster_STAGES := synth.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_groute.odb 6_route.odb \
                      6_eco.odb 7_finish.odb
$(foreach stage,$(lfc_cluster_STAGES),$(BUILD_ROOT)/lfc_cluster/$(stage).md5): \
  $(wildcard $(lfc_cluster_ABSTRACT)/lfc_quadrant_*.lib)
