# -----------------------------------------------------------------------------
# flat.mk
# Parasitics, flat timing across levels and the summed IR drop
# -----------------------------------------------------------------------------
# The top Makefile includes this file after mk/flow.mk, whose level variables
# (quadrant_env, quadrant_libs, pnr_command) it reads. No rule here builds
# the layout: a stage that the flow has not saved fails, and the flow's
# databases are never named as prerequisites, so that make leaves them alone.

FLAT_DIR       ?= $(BUILD_ROOT)/flat
FLAT_SPEF_ROOT ?= $(BUILD_ROOT)
FLAT_THREADS   ?= 4
FLAT_CORNERS   := SS FF
FLAT_MODES     := func shift
FLAT_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules

# Stage of each level that flat timing reads. The final netlist stands with
# 7_finish; any earlier stage from placement on is written out from its
# database, with estimated parasitics.
FLAT_STAGE_lfc_quadrant ?= 7_finish
FLAT_STAGE_lfc_cluster  ?= 7_finish

# Hardened blocks of a level, each read from its own flat inputs
flat_blocks_quadrant :=
flat_blocks_cluster  := quadrant

.PHONY: parasitics-quadrant parasitics-cluster flat-quadrant flat-cluster \
        flat-cases ir-sum ir-sum-cases flat-bad-cases

# $(call flat_stamp,DATABASE,WORDS): md5 of the database, the prerequisites
# and WORDS into the target, written only when it changes
define flat_stamp
	@mkdir -p $(@D)
	@test -f $(1) || { echo "$(1) is missing: the flow has not saved that stage" ; exit 1 ; }
	@{ md5sum $(1) $(sort $(filter-out FORCE,$^)) ; echo '$(2)' | md5sum ; } > $@.tmp
	@if cmp -s $@.tmp $@ ; then rm -f $@.tmp ; else mv -f $@.tmp $@ ; fi
endef

# -----------------------------------------------------------------------------
# Parasitics and netlists of a level's stage
# -----------------------------------------------------------------------------
# $(call flat_level_rules,SHORT,LEVEL)
define flat_level_rules

flat_stage_$(1) = $$(FLAT_STAGE_$(2))
flat_odb_$(1)   = $$(BUILD_ROOT)/$(2)/$$(flat_stage_$(1)).odb
flat_out_$(1)   = $$(FLAT_SPEF_ROOT)/$(2)/parasitics
flat_spefs_$(1) = $$(foreach corner,$$(FLAT_CORNERS),$$(flat_out_$(1))/$$(corner).spef)
flat_netlist_$(1) = $$(if $$(filter 7_finish,$$(flat_stage_$(1))),$$(BUILD_ROOT)/$(2)/final.v, \
                      $$(flat_out_$(1))/$$(flat_stage_$(1)).v)
flat_words_$(1) = $$(PNR) $$(PNR_HOOKS) | $$(KIT_WORDS) | $$(FLAT_RULES) | $$(flat_stage_$(1))

parasitics-$(1): $$(flat_spefs_$(1)) $$(filter-out %/final.v,$$(flat_netlist_$(1)))

.PRECIOUS: $$(flat_out_$(1))/%.spef.md5 $$(flat_out_$(1))/%.v.md5
$$(flat_out_$(1))/%.md5: THREADS = $$(FLAT_THREADS)
$$(flat_out_$(1))/%.spef: THREADS = $$(FLAT_THREADS)
$$(flat_out_$(1))/%.v: THREADS = $$(FLAT_THREADS)

$$(flat_out_$(1))/%.spef.md5: verify/flat_parasitics.tcl flow/common.tcl $$(PNR_HOOKS) FORCE
	$$(call flat_stamp,$$(flat_odb_$(1)),$$(flat_words_$(1)) | $$(call $(1)_libs,$$*))

$$(flat_out_$(1))/%.spef: $$(flat_out_$(1))/%.spef.md5
	@echo "parasitics-$(1): $$(flat_stage_$(1)) at $$*"
	@SDC_SCAN_FREE=1 $$($(1)_env) THREADS=$$(FLAT_THREADS) MACRO_LEFS="$$(MACRO_LEFS) $$($(2)_LEFS)" \
	  LIB_FILES="$$(call $(1)_libs,$$*)" STAGE=$$(flat_stage_$(1)) CORNER=$$* SPEF=$$@ \
	  $$(pnr_command) verify/flat_parasitics.tcl > $$(@:.spef=.log) 2>&1 \
	  || { tail -20 $$(@:.spef=.log) ; exit 1 ; }

$$(flat_out_$(1))/%.v.md5: verify/write_netlist.tcl FORCE
	$$(call flat_stamp,$$(BUILD_ROOT)/$(2)/$$*.odb,$$(PNR))

$$(flat_out_$(1))/%.v: $$(flat_out_$(1))/%.v.md5
	@STAGE_DB=$$(BUILD_ROOT)/$(2)/$$*.odb NETLIST=$$@ $$(pnr_command) verify/write_netlist.tcl \
	  > $$(@:.v=_netlist.log) 2>&1 && test -s $$@ \
	  || { tail -20 $$(@:.v=_netlist.log) ; echo "no netlist written from $$*" ; exit 1 ; }

endef

$(foreach short,$(LEVELS),$(eval $(call flat_level_rules,$(short),$(level_$(short)))))

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# flat-LEVEL times the level with every block copy, in each mode and corner,
# one session each, and fails on a miss that signoff/pending does not list
# as flat-LEVEL-ITEM. flat-session-LEVEL-MODE-CORNER is one session alone;
# FLAT_SDC and FLAT_SPEF replace the level's constraints and parasitics.
flat_make = $(MAKE) --no-print-directory

# $(call flat_timing_rules,SHORT,LEVEL)
define flat_timing_rules

flat_inputs_$(1) = $$(flat_spefs_$(1)) $$(foreach block,$$(flat_blocks_$(1)),$$(flat_spefs_$$(block))) \
                   $$(filter-out %/final.v,$$(flat_netlist_$(1)) \
                     $$(foreach block,$$(flat_blocks_$(1)),$$(flat_netlist_$$(block))))

flat-$(1): $$(flat_inputs_$(1))
	@status=0 ; \
	for mode in $$(FLAT_MODES) ; do \
	  for corner in $$(FLAT_CORNERS) ; do \
	    python3 scripts/listed.py flat-$(2) -- \
	      $$(flat_make) flat-session-$(1)-$$$$mode-$$$$corner || status=1 ; \
	  done ; \
	done ; \
	exit $$$$status

flat-session-$(1)-%: THREADS = $$(FLAT_THREADS)
flat-session-$(1)-%:
	@mkdir -p $$(FLAT_DIR)/$(2)
	@mode=$$(word 1,$$(subst -, ,$$*)) ; corner=$$(word 2,$$(subst -, ,$$*)) ; \
	  log=$$(FLAT_DIR)/$(2)/$$$${mode}_$$$${corner}.log ; \
	  echo "flat-$(1): mode $$$$mode, corner $$$$corner" ; \
	  LEVEL=$(2) SIGNOFF_MODE=$$$$mode CORNER=$$$$corner \
	  LIB_FILES="$$(call corner_libs,$$(word 2,$$(subst -, ,$$*)),1)" \
	  NETLISTS="$$(foreach block,$$(flat_blocks_$(1)),$$(flat_netlist_$$(block))) $$(flat_netlist_$(1))" \
	  SPEF=$$(or $$(FLAT_SPEF),$$(flat_out_$(1))/$$(word 2,$$(subst -, ,$$*)).spef) \
	  BLOCK_SPEFS="$$(foreach block,$$(flat_blocks_$(1)),$$(level_$$(block)) \
	    $$(flat_out_$$(block))/$$(word 2,$$(subst -, ,$$*)).spef)" \
	  SDC_FILE=$$(or $$(FLAT_SDC),constraints/$(2).sdc) \
	  REPORT=$$(FLAT_DIR)/$(2)/$$$${mode}_$$$${corner}.rpt \
	  $$(pnr_command) verify/flat_timing.tcl > $$$$log 2>&1 ; \
	  status=$$$$? ; grep -E '^(PASS|FAIL|NOTE)|passed' $$$$log || tail -20 $$$$log ; exit $$$$status

endef

$(foreach short,$(LEVELS),$(eval $(call flat_timing_rules,$(short),$(level_$(short)))))

# -----------------------------------------------------------------------------
# Summed IR drop
# -----------------------------------------------------------------------------
# Each level's drop from its whole sign-off run; the rails' sums must stay
# within the specification's 3%.
IR_REPORTS ?= $(BUILD_ROOT)/signoff/lfc_quadrant/report.json $(BUILD_ROOT)/signoff/lfc_cluster/report.json
IR_LIMIT   ?= 3.0

ir-sum:
	@python3 scripts/listed.py ir_sum -- python3 checks/ir_sum.py --limit $(IR_LIMIT) $(IR_REPORTS)

# -----------------------------------------------------------------------------
# Top's drop with the quadrants loading every join
# -----------------------------------------------------------------------------
# The ir check takes a quadrant copy's power in at one node of each of its M5
# supply straps, on the copy's centre line (its current report of run 039),
# where the quadrant's cells draw it along the straps' whole length. This
# check spreads each copy's power from the quadrant's whole sign-off run
# evenly over the vias that join the top's M6 straps to the copy's straps,
# and judges the top's drop on the final database against the top's share.
# The top's cells take the timer's power at a data activity of 0.3, at which
# it gives 36.2 mW, against 35.9 mW of clock, sequential and combinational
# power in the top's sign-off power check of run 039. ir-joins-cases must
# fail with the copies' power on the joins of their centre row alone.
IR_JOINS_DIR      ?= $(BUILD_ROOT)/checks/ir_joins
IR_JOINS_STAGE    ?= 7_finish
IR_JOINS_ACTIVITY ?= 0.3
IR_JOINS_LIMIT    ?= 1.2
IR_JOINS_THREADS  ?= 2
IR_QUADRANT_REPORT ?= $(BUILD_ROOT)/signoff/lfc_quadrant/report.json

.PHONY: ir-joins ir-joins-cases
ir_joins_power = $$(python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); \
  v=r.get("verdict"); p=r["figures"]["power_mw"]; \
  sys.exit("the quadrant report is from a partial run") if v not in ("PASS","OPEN","FAIL") else print(p)' \
  $(IR_QUADRANT_REPORT))

# $(call ir_joins_run,NET,SPREAD)
define ir_joins_run
	@mkdir -p $(IR_JOINS_DIR)
	@power=$(ir_joins_power) || { echo "FAIL drop-$(1): no quadrant power from $(IR_QUADRANT_REPORT)" ; exit 1 ; } ; \
	  $(cluster_env) THREADS=$(IR_JOINS_THREADS) MACRO_LEFS="$(MACRO_LEFS) $(lfc_cluster_LEFS)" \
	  LIB_FILES="$(call cluster_libs,TT)" STAGE=$(IR_JOINS_STAGE) NET=$(1) VOLTS=0.7 \
	  QUADRANT_MW=$$power ACTIVITY=$(IR_JOINS_ACTIVITY) MACRO_MW=5.0 LIMIT_PCT=$(IR_JOINS_LIMIT) \
	  LOAD_SPREAD=$(2) OUT=$(IR_JOINS_DIR)/$(1)_$(2).txt \
	  $(pnr_command) verify/ir_joins.tcl \
	  > $(IR_JOINS_DIR)/$(1)_$(2).log 2>&1 ; status=$$? ; \
	  grep -E '^(PASS|FAIL) ' $(IR_JOINS_DIR)/$(1)_$(2).log || { tail -20 $(IR_JOINS_DIR)/$(1)_$(2).log ; \
	    echo "FAIL drop-$(1): the check did not end" ; exit 1 ; } ; exit $$status
endef

ir-joins: THREADS = $(IR_JOINS_THREADS)
ir-joins:
	@status=0 ; \
	for net in VDD VSS ; do \
	  python3 scripts/listed.py ir-joins-lfc_cluster -- $(flat_make) ir-joins-$$net-joins || status=1 ; \
	done ; exit $$status

ir-joins-%-joins ir-joins-%-centre: THREADS = $(IR_JOINS_THREADS)
ir-joins-%-joins:
	$(call ir_joins_run,$*,joins)
ir-joins-%-centre:
	$(call ir_joins_run,$*,centre)

ir-joins-cases: THREADS = $(IR_JOINS_THREADS)
ir-joins-cases:
	@if $(flat_make) ir-joins-VSS-centre > $(IR_JOINS_DIR)-case.log 2>&1 ; then \
	  cat $(IR_JOINS_DIR)-case.log ; echo "ir-joins-cases: FAIL (the centre-row load passed)" ; exit 1 ; fi
	@grep -q "^FAIL drop-VSS: .*spread as 'centre'" $(IR_JOINS_DIR)-case.log \
	  || { cat $(IR_JOINS_DIR)-case.log ; echo "ir-joins-cases: FAIL (no drop judged)" ; exit 1 ; }
	@echo "ir-joins-cases: PASS (the check failed with each copy's power on its centre row: $$(grep -o '[0-9.]*%' $(IR_JOINS_DIR)-case.log | head -1))"

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each tests/cases/flat/*.sdc replaces the quadrant's constraints in one
# functional session at SS ('# env:' may add make variables, such as
# FLAT_SPEF). The item that '# fails:' names must fail, with a line that
# matches '# says:' where the case gives one: the quadrant may miss that item
# already, so the line must show the planted fault. Each tests/cases/ir_sum/*
# folder holds the reports of both levels, and the check must fail with the
# message that its expect file holds.
FLAT_CASES_DIR := $(FLAT_DIR)/cases

flat-bad-cases: flat-cases ir-sum-cases

flat-cases: $(flat_spefs_quadrant) $(filter-out %/final.v,$(flat_netlist_quadrant))
	@mkdir -p $(FLAT_CASES_DIR)
	@caught=0 ; missed=0 ; \
	for case in tests/cases/flat/*.sdc ; do \
	  name=flat-$$(basename $$case .sdc) ; \
	  item=$$(sed -n 's/^# fails: *//p' $$case) ; \
	  says=$$(sed -n 's/^# says: *//p' $$case) ; \
	  extra=$$(sed -n 's/^# env: *//p' $$case) ; \
	  log=$(FLAT_CASES_DIR)/$$name.log ; \
	  $(flat_make) flat-session-quadrant-func-SS FLAT_SDC=$$case FLAT_DIR=$(FLAT_CASES_DIR)/$$name \
	    $$extra > $$log 2>&1 ; status=$$? ; \
	  if [ $$status -ne 0 ] && grep "^FAIL $$item:" $$log | grep -q -E "$$says" ; then \
	    echo "case $$name: seen to fail, $$(grep "^FAIL $$item:" $$log | cut -c1-150)" ; \
	    caught=$$((caught + 1)) ; \
	  else \
	    echo "case $$name: NOT caught, item $$item did not fail (exit $$status)" ; \
	    missed=$$((missed + 1)) ; \
	  fi ; \
	done ; \
	echo "$$caught passed, $$missed failed" ; [ $$missed -eq 0 ]

ir-sum-cases:
	@mkdir -p $(FLAT_CASES_DIR)
	@caught=0 ; missed=0 ; \
	for case in tests/cases/ir_sum/*/ ; do \
	  name=ir_sum-$$(basename $$case) ; \
	  expect=$$(cat $$case/expect) ; \
	  log=$(FLAT_CASES_DIR)/$$name.log ; \
	  python3 checks/ir_sum.py --limit $(IR_LIMIT) $${case}lfc_quadrant.json $${case}lfc_cluster.json \
	    > $$log 2>&1 ; status=$$? ; \
	  if [ $$status -ne 0 ] && grep -q "$$expect" $$log ; then \
	    echo "case $$name: seen to fail, $$(grep "$$expect" $$log | head -1 | cut -c1-150)" ; \
	    caught=$$((caught + 1)) ; \
	  else \
	    echo "case $$name: NOT caught, no '$$expect' (exit $$status)" ; \
	    missed=$$((missed + 1)) ; \
	  fi ; \
	done ; \
	echo "$$caught passed, $$missed failed" ; [ $$missed -eq 0 ]
