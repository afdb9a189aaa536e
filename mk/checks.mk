# -----------------------------------------------------------------------------
# checks.mk
# The project's own floorplan, layer and scan checks
# -----------------------------------------------------------------------------
# check-floorplan-LEVEL holds a placed or final DEF (CHECK_STAGE) and the
# level's settings to the floorplan and scan targets, check-vt-LEVEL holds it
# to the SLVT share, check-skew-LEVEL holds a DEF from the tree on
# (SKEW_STAGE) to the skew of each edge, the duty-cycle distortion and the
# neighbour latches' skew; check-floorplan-cases shows that each bad case under
# tests/cases (floorplan, vt_share, skew) fails its check. check-east-leaves
# times the top's east band clock leaves with revision B's load. None builds
# the layout: a missing DEF or database fails.

CHECKER     ?= openroad -no_init -no_splash -threads 4 -exit
CHECK_STAGE ?= 3_place
SKEW_STAGE  ?= 4_cts

.PHONY: check-floorplan-quadrant check-floorplan-cluster check-floorplan-cases \
        check-vt-quadrant check-vt-cluster check-skew-quadrant check-skew-cluster \
        check-east-leaves check-east-leaves-cases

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

# East band leaves of the top under revision B's link registers, at the slow
# corner on the latest stage from the tree on (EAST_STAGE names another).
# EAST_SINKS replaces the 512 added clock pins.
EAST_STAGE   ?=
EAST_SINKS   ?= 512
EAST_THREADS ?= 2
EAST_DIR     ?= $(BUILD_ROOT)/checks

check-east-leaves: THREADS = $(EAST_THREADS)
check-east-leaves:
	@mkdir -p $(EAST_DIR)
	@rm -f $(EAST_DIR)/lfc_cluster_east_leaves.txt
	@$(cluster_env) THREADS=$(EAST_THREADS) SIGNOFF_MODE=func STAGE=$(EAST_STAGE) EAST_SINKS=$(EAST_SINKS) \
	  MACRO_LEFS="$(MACRO_LEFS) $(lfc_cluster_LEFS)" LIB_FILES="$(call cluster_libs,SS)" LIB_FILES_FAST= \
	  REPORT=$(EAST_DIR)/lfc_cluster_east_leaves.txt \
	  $(pnr_command) checks/east_leaves.tcl > $(EAST_DIR)/lfc_cluster_east_leaves.log 2>&1 ; \
	  status=$$? ; cat $(EAST_DIR)/lfc_cluster_east_leaves.txt 2>/dev/null \
	  || tail -20 $(EAST_DIR)/lfc_cluster_east_leaves.log ; exit $$status

# Each tests/cases/east_leaves/*.env gives make variables ('# env:') under
# which the item that '# fails:' names must fail
check-east-leaves-cases:
	@mkdir -p $(EAST_DIR)/cases
	@caught=0 ; missed=0 ; \
	for case in tests/cases/east_leaves/*.env ; do \
	  name=east_leaves-$$(basename $$case .env) ; \
	  item=$$(sed -n 's/^# fails: *//p' $$case) ; \
	  extra=$$(sed -n 's/^# env: *//p' $$case) ; \
	  log=$(EAST_DIR)/cases/$$name.log ; \
	  $(MAKE) --no-print-directory check-east-leaves EAST_DIR=$(EAST_DIR)/cases/$$name $$extra \
	    > $$log 2>&1 ; status=$$? ; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL $$item:" $$log ; then \
	    echo "case $$name: seen to fail, $$(grep "^FAIL $$item:" $$log | cut -c1-150)" ; \
	    caught=$$((caught + 1)) ; \
	  else \
	    echo "case $$name: NOT caught, item $$item did not fail (exit $$status)" ; \
	    missed=$$((missed + 1)) ; \
	  fi ; \
	done ; \
	echo "$$caught passed, $$missed failed" ; [ $$missed -eq 0 ]
