# -----------------------------------------------------------------------------
# checks.mk
# The project's own floorplan, layer and scan checks
# -----------------------------------------------------------------------------
# check-floorplan-LEVEL holds a placed or final DEF (CHECK_STAGE) and the
# level's settings to the floorplan and scan targets; check-floorplan-cases
# shows that each bad case under tests/cases/floorplan fails it. Neither
# builds the layout: a missing DEF fails.

CHECKER     ?= openroad -no_init -no_splash -threads 4 -exit
CHECK_STAGE ?= 3_place

.PHONY: check-floorplan-quadrant check-floorplan-cluster check-floorplan-cases

check-floorplan-quadrant check-floorplan-cluster: check-floorplan-%:
	@mkdir -p $(BUILD_ROOT)/checks
	@LEVEL=$(level_$*) DEF=$(BUILD_ROOT)/$(level_$*)/$(CHECK_STAGE).def \
	  REPORT=$(BUILD_ROOT)/checks/$(level_$*)_floorplan_$(CHECK_STAGE).txt \
	  $(CHECKER) checks/floorplan.tcl > $(BUILD_ROOT)/checks/$(level_$*)_floorplan.log 2>&1 ; \
	  status=$$? ; cat $(BUILD_ROOT)/checks/$(level_$*)_floorplan_$(CHECK_STAGE).txt 2>/dev/null \
	  || tail -20 $(BUILD_ROOT)/checks/$(level_$*)_floorplan.log ; exit $$status

check-floorplan-cases:
	@CHECKER="$(CHECKER)" STAGE=$(CHECK_STAGE) bash checks/cases.sh
