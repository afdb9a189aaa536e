# -----------------------------------------------------------------------------
# coverage.mk
# Stuck-at coverage of each level's scan logic
# -----------------------------------------------------------------------------
# Included after mk/verify.mk, whose latest_stage it reads.

COVERAGE_WORK    ?= $(or $(COVERAGE_OUT),$(BUILD_ROOT)/coverage)
COVERAGE_SECONDS ?= 900
COVERAGE_FLOOR   ?=
FAULTSIM         := $(COVERAGE_WORK)/bin/faultsim

# Cells that stay outside the chains (specification, section 12.2)
coverage_outside := DHLx1 DLLx1 DFFASRHQNx1 fakeram7_64x256

# A level's final.v, else a netlist of its latest saved stage, else a missing
# file that fails the target; COVERAGE_NETLIST_<level> overrides
coverage_stage_db = $(BUILD_ROOT)/$(1)/$(call latest_stage,$(1)).odb
coverage_netlist  = $(or $(COVERAGE_NETLIST_$(1)), \
                      $(if $(wildcard $(BUILD_ROOT)/$(1)/final.v),$(BUILD_ROOT)/$(1)/final.v, \
                        $(if $(wildcard $(call coverage_stage_db,$(1))),$(COVERAGE_WORK)/netlist/$(1).v, \
                          $(BUILD_ROOT)/$(1)/final.v)))
# Reports beside the level's own, or under COVERAGE_OUT
coverage_report  = $(if $(COVERAGE_OUT),$(COVERAGE_OUT)/$(1),$(BUILD_ROOT)/$(1)/reports)/scan_coverage.txt
coverage_source := $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain 2>/dev/null),+)

# The top keeps the quadrants as boxes, their pins read from the quadrant netlist
coverage_boxes_quadrant :=
coverage_boxes_cluster  := lfc_quadrant
coverage_box_netlists    = $(foreach box,$(coverage_boxes_$(1)),$(call coverage_netlist,$(box)))

coverage_command = python3 verify/scan_coverage.py --lib-dir $(KIT_LIB) --faultsim $(FAULTSIM) \
                   --outside $(coverage_outside) --hold scan_en=0 --sat-seconds $(COVERAGE_SECONDS) \
                   $(if $(COVERAGE_FLOOR),--floor $(COVERAGE_FLOOR))

.PHONY: scan-coverage-quadrant scan-coverage-cluster scan-coverage-cases

# A stage netlist is written on every run and without a prerequisite on its
# database, so that make never rebuilds a layout for this check
$(COVERAGE_WORK)/netlist/%.v: THREADS = 2
$(COVERAGE_WORK)/netlist/%.v: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@STAGE_DB=$(call coverage_stage_db,$*) NETLIST=$@ $(pnr_command) verify/write_netlist.tcl \
	  > $(@:.v=.log) 2>&1 && test -s $@ || { tail -20 $(@:.v=.log) ; echo "no netlist written for $*" ; exit 1 ; }

# Built without -march=native, which the compiler of the machines miscompiles
$(FAULTSIM): verify/faultsim.cc
	@mkdir -p $(@D)
	$(CXX) -O2 -std=c++17 -o $@ $<

# $(call coverage_rules,SHORT,LEVEL)
define coverage_rules
scan-coverage-$(1): $$(call coverage_netlist,$(2)) $$(call coverage_box_netlists,$(1)) $$(FAULTSIM)
	@echo "scan-coverage-$(1): $$<"
	@$$(coverage_command) $$< --report $$(call coverage_report,$(2)) --work $$(COVERAGE_WORK)/$(2) \
	  --source "$$(coverage_source)$$(if $$(filter $$(COVERAGE_WORK)/%,$$<), $$(call coverage_stage_db,$(2)))" \
	  $$(foreach box,$$(coverage_boxes_$(1)),--box $$(box)=$$(call coverage_netlist,$$(box)))
endef

$(foreach short,$(LEVELS),$(eval $(call coverage_rules,$(short),$(level_$(short)))))

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each tests/cases/scan_coverage/*.v must fail, with the text of its "fails:"
# line in the output or the report; its "args:" line adds options.
scan-coverage-cases: $(FAULTSIM)
	@mkdir -p $(COVERAGE_WORK)/cases
	@missed=0 ; \
	for case in tests/cases/scan_coverage/*.v ; do \
	  name=$$(basename $$case .v) ; \
	  expected=$$(sed -n 's,^// fails: *,,p' $$case) ; \
	  options=$$(sed -n 's,^// args: *,,p' $$case) ; \
	  log=$(COVERAGE_WORK)/cases/$$name.log ; \
	  report=$(COVERAGE_WORK)/cases/$$name.txt ; \
	  rm -f $$report ; \
	  $(coverage_command) $$case --report $$report --work $(COVERAGE_WORK)/cases/$$name $$options \
	    > $$log 2>&1 ; status=$$? ; \
	  if [ $$status -eq 0 ] ; then \
	    echo "case $$name: the check passed" ; missed=$$((missed + 1)) ; \
	  elif ! cat $$log $$report 2>/dev/null | grep -qF "$$expected" ; then \
	    echo "case $$name: failed without \"$$expected\"" ; tail -5 $$log ; missed=$$((missed + 1)) ; \
	  else \
	    echo "case $$name: failed as expected, $$(grep '^scan_coverage: FAIL' $$log | cut -c1-120)" ; \
	  fi ; \
	done ; \
	[ $$missed -eq 0 ]
