# -----------------------------------------------------------------------------
# checks.mk
# The project's own floorplan, layer and scan checks
# -----------------------------------------------------------------------------
# check-floorplan-LEVEL holds a placed or final DEF (CHECK_STAGE) and the
# level's settings to the floorplan and scan targets, check-vt-LEVEL holds it
# to the SLVT share; check-floorplan-cases shows that each bad case under
# tests/cases/floorplan and tests/cases/vt_share fails its check. None
# builds the layout: a missing DEF fails.

CHECKER     ?= openroad -no_init -no_splash -threads 4 -exit
CHECK_STAGE ?= 3_place

.PHONY: check-floorplan-quadrant check-floorplan-cluster check-floorplan-cases \
        check-vt-quadrant check-vt-cluster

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

check-floorplan-cases:
	@CHECKER="$(CHECKER)" STAGE=$(CHECK_STAGE) bash checks/cases.sh
