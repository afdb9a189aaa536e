# -----------------------------------------------------------------------------
# checks.mk
# The project's own floorplan, layer and scan checks
# -----------------------------------------------------------------------------
# check-floorplan-LEVEL holds a placed or final DEF (CHECK_STAGE) and the
# level's settings to the floorplan and scan targets, check-vt-LEVEL holds it
# to the SLVT share, check-skew-LEVEL holds a DEF from the tree on
# (SKEW_STAGE) to the skew; check-floorplan-cases shows that each bad case under
# tests/cases (floorplan, vt_share, skew) fails its check. None
# builds the layout: a missing DEF fails.

CHECKER     ?= openroad -no_init -no_splash -threads 4 -exit
CHECK_STAGE ?= 3_place
SKEW_STAGE  ?= 4_cts

.PHONY: check-floorplan-quadrant check-floorplan-cluster check-floorplan-cases \
        check-vt-quadrant check-vt-cluster check-skew-quadrant check-skew-cluster

check-floorplan-quadrant check-floorplan-cluster: check-floorplan-%:
	@mkdir -p $(BUILD_ROOT)/checks
	@LEVEL=$(level_$*) DEF=$(BUILD_ROOT)/$(level_$*)/$(CHECK_STAGE).def \
	  REPORT=$(BUILD_ROOT)/checks/$(level_$*)_floorplan_$(CHECK_STAGE).txt \
	  $(CHECKER) checks/floorplan.tcl > $(BUILD_ROOT)/checks/$(level_$*)_floorplan.log 2>&1 ; \
	  status=$$? ; cat $(BUILD_ROOT)/checks/$(level_$*)_floorplan_$(CHECK_STAGE).txt 2>/dev/null \
	  || tail -20 $(BUILD_ROOT)/checks/$(level_$*)_floorplan.log ; exit $$status

check-vt-quadrant check-vt-cluster: check-vt-%:
	@mkdir -p $(BUILD_ROOT)/checks
	@LEVEL=$(level_$*) DEF=$(BUILD_ROOT)/$(level_$*)/$(CHECK_STAGE).def \
	  $(CHECKER) checks/vt_share.tcl > $(BUILD_ROOT)/checks/$(level_$*)_vt.log 2>&1 ; \
	  status=$$? ; grep -E '^(PASS|FAIL|NOTE)|passed' $(BUILD_ROOT)/checks/$(level_$*)_vt.log \
	  || tail -20 $(BUILD_ROOT)/checks/$(level_$*)_vt.log ; exit $$status

# Skew from the tree on, timed at the slow corner with the level's constraints
check-skew-quadrant check-skew-cluster: check-skew-%:
	@mkdir -p $(BUILD_ROOT)/checks
	@LEVEL=$(level_$*) DEF=$(BUILD_ROOT)/$(level_$*)/$(SKEW_STAGE).def \
	  LIB_FILES="$(call corner_libs,SS,$($*_slvt))" SDC_FILE=constraints/$(level_$*).sdc \
	  $(CHECKER) checks/skew.tcl > $(BUILD_ROOT)/checks/$(level_$*)_skew.log 2>&1 ; \
	  status=$$? ; grep -E '^(PASS|FAIL)|passed' $(BUILD_ROOT)/checks/$(level_$*)_skew.log \
	  || tail -20 $(BUILD_ROOT)/checks/$(level_$*)_skew.log ; exit $$status

check-floorplan-cases:
	@CHECKER="$(CHECKER)" STAGE=$(CHECK_STAGE) LIB_FILES="$(call corner_libs,SS,1)" \
	  bash checks/cases.sh
