# -----------------------------------------------------------------------------
# handoff.mk
# Views of the top for chip integration, and their read-back
# -----------------------------------------------------------------------------
# handoff writes, for each revision in REVISION, the GDS, LEF abstract,
# timing views and SPEF at SS, TT and FF, netlist and stand-alone SDC of each
# mode under build/handoff/REV. handoff-check reads them back with the open
# tools. Neither builds the layout: a revision whose database or final files
# are missing fails.

HANDOFF_DIR     ?= $(BUILD_ROOT)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TOP     := lfc_cluster
HANDOFF_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
REVISION        ?= a b

# Revisions: routed database, folder of the final netlist and GDS, and
# constraints. Revision B's ECO saves its database as 7_finish.odb, or as
# final.odb where that stands beside it.
handoff_database_a := $(BUILD_ROOT)/lfc_cluster/7_finish.odb
handoff_final_a    := $(BUILD_ROOT)/lfc_cluster
handoff_sdc_a      := constraints/lfc_cluster.sdc
handoff_database_b := $(or $(wildcard $(BUILD_ROOT)/lfc_cluster_revb/final.odb),$(BUILD_ROOT)/lfc_cluster_revb/7_finish.odb)
handoff_final_b    := $(BUILD_ROOT)/lfc_cluster_revb
handoff_sdc_b      := constraints/lfc_cluster_revb.sdc

# Ports without arcs in the functional views: scan_en, which that mode holds
# low, and the outputs that the sign-off configuration allows constant
HANDOFF_UNTIMED = scan_en $(shell python3 handoff/constant_outputs.py signoff/lfc_cluster.toml)

# Cells that may stay empty in the GDS (the kit's SRAM has no layout), and
# the hardened blocks that must be merged, with their count at the top
HANDOFF_BLACK_BOXES := fakeram7_64x256
HANDOFF_BLOCKS      := lfc_quadrant:4

# Layers that the top routes on, closed to the chip outside the keep-out, and
# the keep-out's share of the die's width and height
HANDOFF_LAYERS        := M1 M2 M3 M4 M5 M6 M7
HANDOFF_KEEPOUT_SHARE := 0.125

handoff_session = THREADS=$(HANDOFF_THREADS) TOP=$(HANDOFF_TOP)

.PHONY: handoff handoff-check handoff-cases

handoff: $(foreach revision,$(REVISION),handoff-$(revision))
handoff-check: $(foreach revision,$(REVISION),handoff-check-$(revision))

# -----------------------------------------------------------------------------
# Views of one revision
# -----------------------------------------------------------------------------
# $(call handoff_rules,REV)
define handoff_rules

handoff_out_$(1) := $$(HANDOFF_DIR)/$(1)

.PHONY: handoff-$(1) handoff-check-$(1)

handoff-$(1): THREADS = $$(HANDOFF_THREADS)
handoff-$(1):
	@for file in $$(handoff_database_$(1)) $$(handoff_final_$(1))/final.v \
	    $$(handoff_final_$(1))/final.gds $$(handoff_sdc_$(1)) ; do \
	  test -f $$$$file || { echo "handoff-$(1): revision $(1) has no $$$$file, so its views cannot be written" ; exit 1 ; } ; \
	done
	@rm -rf $$(handoff_out_$(1))
	@mkdir -p $$(handoff_out_$(1))/logs $$(handoff_out_$(1))/work

	@for corner in $$(HANDOFF_CORNERS) ; do \
	  libs="$$(call cluster_libs,SS)" ; \
	  case $$$$corner in \
	    TT) libs="$$(call cluster_libs,TT)" ;; \
	    FF) libs="$$(call cluster_libs,FF)" ;; \
	  esac ; \
	  echo "handoff-$(1): views at $$$$corner" ; \
	  $$(handoff_session) LIB_FILES="$$$$libs" CORNER=$$$$corner DATABASE=$$(handoff_database_$(1)) \
	    SDC_FILE=$$(handoff_sdc_$(1)) EXTRACTION_RULES=$$(HANDOFF_RULES) OUT_DIR=$$(handoff_out_$(1)) \
	    NETLIST_FROM_DATABASE=$$(handoff_out_$(1))/work/from_database.v \
	    ABSTRACT_FILE=$$(handoff_out_$(1))/work/abstract.lef KEEPOUT_FILE=$$(handoff_out_$(1))/work/keepout.txt \
	    $$(pnr_command) handoff/views.tcl > $$(handoff_out_$(1))/logs/views_$$$$corner.log 2>&1 \
	    || { tail -30 $$(handoff_out_$(1))/logs/views_$$$$corner.log ; exit 1 ; } ; \
	done

	@python3 handoff/open_keepout.py $$(handoff_out_$(1))/work/abstract.lef \
	  $$(handoff_out_$(1))/work/keepout.txt $$(handoff_out_$(1))/$$(HANDOFF_TOP).lef
	@cmp -s $$(handoff_out_$(1))/work/from_database.v $$(handoff_final_$(1))/final.v \
	  || { echo "handoff-$(1): $$(handoff_final_$(1))/final.v differs from the netlist of $$(handoff_database_$(1))" ; exit 1 ; }
	@cp $$(handoff_final_$(1))/final.v $$(handoff_out_$(1))/$$(HANDOFF_TOP).v
	@cp $$(handoff_final_$(1))/final.gds $$(handoff_out_$(1))/$$(HANDOFF_TOP).gds

	@for mode in $$(HANDOFF_MODES) ; do \
	  echo "handoff-$(1): constraints of mode $$$$mode" ; \
	  $$(handoff_session) LIB_FILES="$$(call cluster_libs,SS)" CORNER=SS SIGNOFF_MODE=$$$$mode \
	    DATABASE=$$(handoff_database_$(1)) SPEF=$$(handoff_out_$(1))/$$(HANDOFF_TOP)_ss.spef \
	    SDC_FILE=$$(handoff_sdc_$(1)) OUT_SDC=$$(handoff_out_$(1))/$$(HANDOFF_TOP)_$$$$mode.sdc \
	    $$(pnr_command) handoff/sdc.tcl > $$(handoff_out_$(1))/logs/sdc_$$$$mode.log 2>&1 \
	    || { tail -30 $$(handoff_out_$(1))/logs/sdc_$$$$mode.log ; exit 1 ; } ; \
	  grep '^sdc: .* reference pin' $$(handoff_out_$(1))/logs/sdc_$$$$mode.log ; \
	done
	@rm -rf $$(handoff_out_$(1))/work
	@echo "handoff-$(1): views of revision $(1) in $$(handoff_out_$(1))" ; ls $$(handoff_out_$(1)) | grep -v logs

# Read-back: the GDS and LEF together in KLayout, each timing view through
# a wrapper, and each mode's constraints with each corner's parasitics on the
# netlist in the timer
handoff-check-$(1):
	@for view in $$(HANDOFF_TOP).gds $$(HANDOFF_TOP).lef $$(HANDOFF_TOP).v \
	    $$(foreach corner,ss tt ff,$$(HANDOFF_TOP)_$$(corner).lib $$(HANDOFF_TOP)_$$(corner).spef) \
	    $$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF_TOP)_$$(mode).sdc) ; do \
	  test -f $$(handoff_out_$(1))/$$$$view || { echo "handoff-check-$(1): no $$$$view in $$(handoff_out_$(1)) (make handoff REVISION=$(1))" ; exit 1 ; } ; \
	done
	@rm -rf $$(handoff_out_$(1))/check
	@mkdir -p $$(handoff_out_$(1))/check
	@python3 handoff/ports.py $$(handoff_out_$(1))/$$(HANDOFF_TOP).v --top $$(HANDOFF_TOP) \
	  --list $$(handoff_out_$(1))/check/ports.txt --wrapper $$(handoff_out_$(1))/check/wrapper.v
	@status=0 ; check=$$(handoff_out_$(1))/check ; \
	verdict() { \
	  grep -E '^(PASS|FAIL|NOTE)' $$$$1 ; \
	  grep -q -E '^(layout|liberty|netlist): [0-9]+ failed' $$$$1 \
	    || { tail -20 $$$$1 ; echo "FAIL stopped: $$$$1 ends before its verdict" | tee -a $$$$1 ; status=1 ; } ; \
	} ; \
	echo "handoff-check-$(1): GDS and LEF" ; \
	LAYER_MAP=$$(LAYER_MAP) BLACK_BOXES="$$(HANDOFF_BLACK_BOXES)" BLOCKS="$$(HANDOFF_BLOCKS)" \
	  BLOCK_LAYERS="$$(HANDOFF_LAYERS)" KEEPOUT_SHARE=$$(HANDOFF_KEEPOUT_SHARE) \
	  $$(klayout_command) -r handoff/check_layout.py -rd gds=$$(handoff_out_$(1))/$$(HANDOFF_TOP).gds \
	  -rd lef=$$(handoff_out_$(1))/$$(HANDOFF_TOP).lef -rd ports=$$$$check/ports.txt -rd top=$$(HANDOFF_TOP) \
	  > $$$$check/layout.log 2>&1 || status=1 ; \
	verdict $$$$check/layout.log ; \
	for corner in ss tt ff ; do \
	  echo "handoff-check-$(1): timing view at $$$$corner" ; \
	  TOP=$$(HANDOFF_TOP) CORNER=$$$$corner LIBERTY=$$(handoff_out_$(1))/$$(HANDOFF_TOP)_$$$$corner.lib \
	    WRAPPER=$$$$check/wrapper.v PORTS=$$$$check/ports.txt UNTIMED="$$(HANDOFF_UNTIMED)" \
	    FOLD_PERIOD=833 CONFIG_PERIOD=5000 FIGURE_INPUTS="link_in* nbw_in* nbe_in*" \
	    FIGURE_OUTPUTS="link_out* nbw_out* nbe_out*" \
	    $$(HANDOFF_STA) handoff/check_liberty.tcl > $$$$check/liberty_$$$$corner.log 2>&1 || status=1 ; \
	  verdict $$$$check/liberty_$$$$corner.log ; \
	done ; \
	for session in func:SS func:TT func:FF shift:SS ; do \
	  mode=$$$${session%:*} ; corner=$$$${session#*:} ; lower=$$$$(echo $$$$corner | tr A-Z a-z) ; \
	  libs="$$(call cluster_libs,SS)" ; \
	  case $$$$corner in \
	    TT) libs="$$(call cluster_libs,TT)" ;; \
	    FF) libs="$$(call cluster_libs,FF)" ;; \
	  esac ; \
	  echo "handoff-check-$(1): $$$$mode constraints and $$$$corner parasitics on the netlist" ; \
	  mkdir -p $$$$check/$$$${mode}_$$$$lower ; \
	  TOP=$$(HANDOFF_TOP) LIB_FILES="$$$$libs" NETLIST=$$(handoff_out_$(1))/$$(HANDOFF_TOP).v \
	    SDC=$$(handoff_out_$(1))/$$(HANDOFF_TOP)_$$$$mode.sdc SPEF=$$(handoff_out_$(1))/$$(HANDOFF_TOP)_$$$$lower.spef \
	    PORTS=$$$$check/ports.txt WORK_DIR=$$$$check/$$$${mode}_$$$$lower \
	    $$(HANDOFF_STA) handoff/check_netlist.tcl > $$$$check/netlist_$$$${mode}_$$$$lower.log 2>&1 || status=1 ; \
	  verdict $$$$check/netlist_$$$${mode}_$$$$lower.log ; \
	done ; \
	cat $$$$check/*.log | grep -E '^(PASS|FAIL)' | sort | uniq -c | sort -k2 > $$$$check/summary.txt ; \
	echo "handoff-check-$(1): $$$$(grep -c '^PASS' $$$$check/*.log | awk -F: '{n += $$$$2} END {print n}') passed, $$$$(grep -c '^FAIL' $$$$check/*.log | awk -F: '{n += $$$$2} END {print n}') failed" ; \
	exit $$$$status

endef

HANDOFF_STA ?= sta -no_init -no_splash -exit

$(foreach revision,a b,$(eval $(call handoff_rules,$(revision))))

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each tests/cases/handoff/*.sdc is read onto the quadrant's final netlist,
# with the parasitics that '# spef:' names where it names any, each *.layout
# names a GDS and LEF (with their top and closed layers) for the layout
# check, and each *.liberty a timing view and netlist for the view's check. Each must fail the item that '# fails:' names, with a
# line that matches '# says:'. A revision without its database must fail at
# once.
HANDOFF_CASES_DIR := $(HANDOFF_DIR)/cases

handoff-cases:
	@mkdir -p $(HANDOFF_CASES_DIR)
	@test -f $(BUILD_ROOT)/lfc_quadrant/final.v \
	  || { echo "handoff-cases: no $(BUILD_ROOT)/lfc_quadrant/final.v to read the cases onto" ; exit 1 ; }
	@python3 handoff/ports.py $(BUILD_ROOT)/lfc_quadrant/final.v --top lfc_quadrant \
	  --list $(HANDOFF_CASES_DIR)/quadrant_ports.txt > /dev/null
	@caught=0 ; missed=0 ; \
	for case in tests/cases/handoff/*.sdc ; do \
	  name=handoff-$$(basename $$case .sdc) ; \
	  item=$$(sed -n 's/^# fails: *//p' $$case) ; \
	  says=$$(sed -n 's/^# says: *//p' $$case) ; \
	  spef=$$(sed -n 's/^# spef: *//p' $$case) ; \
	  log=$(HANDOFF_CASES_DIR)/$$name.log ; \
	  mkdir -p $(HANDOFF_CASES_DIR)/$$name ; \
	  TOP=lfc_quadrant LIB_FILES="$(call quadrant_libs,SS)" NETLIST=$(BUILD_ROOT)/lfc_quadrant/final.v \
	    SDC=$$case SPEF=$$spef PORTS=$(HANDOFF_CASES_DIR)/quadrant_ports.txt WORK_DIR=$(HANDOFF_CASES_DIR)/$$name \
	    $(HANDOFF_STA) handoff/check_netlist.tcl > $$log 2>&1 ; status=$$? ; \
	  if [ $$status -ne 0 ] && grep "^FAIL $$item:" $$log | grep -q -E "$$says" ; then \
	    echo "case $$name: seen to fail, $$(grep "^FAIL $$item:" $$log | cut -c1-150)" ; \
	    caught=$$((caught + 1)) ; \
	  else \
	    echo "case $$name: NOT caught, item $$item did not fail (exit $$status)" ; \
	    missed=$$((missed + 1)) ; \
	  fi ; \
	done ; \
	for case in tests/cases/handoff/*.layout ; do \
	  name=handoff-$$(basename $$case .layout) ; \
	  field() { sed -n "s/^# $$1: *//p" $$case ; } ; \
	  item=$$(field fails) ; says=$$(field says) ; top=$$(field top) ; \
	  log=$(HANDOFF_CASES_DIR)/$$name.log ; \
	  python3 handoff/ports.py $$(field gds | sed 's/final.gds$$/final.v/') --top $$top \
	    --list $(HANDOFF_CASES_DIR)/$$name.ports > /dev/null ; \
	  LAYER_MAP=$(LAYER_MAP) BLACK_BOXES="$(HANDOFF_BLACK_BOXES)" BLOCKS= BLOCK_LAYERS="$$(field layers)" \
	    KEEPOUT_SHARE=$(HANDOFF_KEEPOUT_SHARE) $(klayout_command) -r handoff/check_layout.py \
	    -rd gds=$$(field gds) -rd lef=$$(field lef) -rd ports=$(HANDOFF_CASES_DIR)/$$name.ports -rd top=$$top \
	    > $$log 2>&1 ; status=$$? ; \
	  if [ $$status -ne 0 ] && grep "^FAIL $$item:" $$log | grep -q -E "$$says" ; then \
	    echo "case $$name: seen to fail, $$(grep "^FAIL $$item:" $$log | cut -c1-150)" ; \
	    caught=$$((caught + 1)) ; \
	  else \
	    echo "case $$name: NOT caught, item $$item did not fail (exit $$status)" ; \
	    missed=$$((missed + 1)) ; \
	  fi ; \
	done ; \
	for case in tests/cases/handoff/*.liberty ; do \
	  name=handoff-$$(basename $$case .liberty) ; \
	  field() { sed -n "s/^# $$1: *//p" $$case ; } ; \
	  item=$$(field fails) ; says=$$(field says) ; top=$$(field top) ; \
	  log=$(HANDOFF_CASES_DIR)/$$name.log ; \
	  python3 handoff/ports.py $$(field netlist) --top $$top --list $(HANDOFF_CASES_DIR)/$$name.ports \
	    --wrapper $(HANDOFF_CASES_DIR)/$$name.v > /dev/null ; \
	  TOP=$$top CORNER=ss LIBERTY=$$(field liberty) WRAPPER=$(HANDOFF_CASES_DIR)/$$name.v \
	    PORTS=$(HANDOFF_CASES_DIR)/$$name.ports UNTIMED= FOLD_PERIOD=833 CONFIG_PERIOD=5000 \
	    FIGURE_INPUTS="$$(field inputs)" FIGURE_OUTPUTS="$$(field outputs)" \
	    $(HANDOFF_STA) handoff/check_liberty.tcl > $$log 2>&1 ; status=$$? ; \
	  if [ $$status -ne 0 ] && grep "^FAIL $$item:" $$log | grep -q -E "$$says" ; then \
	    echo "case $$name: seen to fail, $$(grep "^FAIL $$item:" $$log | cut -c1-150)" ; \
	    caught=$$((caught + 1)) ; \
	  else \
	    echo "case $$name: NOT caught, item $$item did not fail (exit $$status)" ; \
	    missed=$$((missed + 1)) ; \
	  fi ; \
	done ; \
	log=$(HANDOFF_CASES_DIR)/handoff-missing_database.log ; \
	$(MAKE) --no-print-directory handoff-b handoff_database_b=tests/cases/handoff/none.odb \
	  HANDOFF_DIR=$(HANDOFF_CASES_DIR) > $$log 2>&1 ; status=$$? ; \
	if [ $$status -ne 0 ] && grep -q "revision b has no tests/cases/handoff/none.odb" $$log ; then \
	  echo "case handoff-missing_database: seen to fail, $$(grep 'has no' $$log | cut -c1-150)" ; \
	  caught=$$((caught + 1)) ; \
	else \
	  echo "case handoff-missing_database: NOT caught (exit $$status)" ; \
	  missed=$$((missed + 1)) ; \
	fi ; \
	echo "$$caught passed, $$missed failed" ; [ $$missed -eq 0 ]
