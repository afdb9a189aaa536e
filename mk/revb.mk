# -----------------------------------------------------------------------------
# revb.mk
# Revision B by ECO on revision A's routed top
# -----------------------------------------------------------------------------
# Revision B starts from revision A's final database and never rebuilds it:
# make finish-cluster first.

revb_build   := $(BUILD_ROOT)/lfc_cluster_revb
revb_sdc     := constraints/lfc_cluster_revb.sdc
revb_start   := $(cluster_build)/7_finish.odb
revb_threads := 4

$(revb_build)/%: THREADS = $(revb_threads)

revb_env = LEVEL=lfc_cluster BUILD_DIR=$(revb_build) LEVEL_DIR=flow/lfc_cluster \
           SDC_FILE=$(revb_sdc) THREADS=$(revb_threads)
revb_pnr = $(revb_env) MACRO_LEFS="$(MACRO_LEFS) $(lfc_cluster_LEFS)" \
           LIB_FILES="$(call cluster_libs,SS)" LIB_FILES_FAST="$(call cluster_libs,FF)" $(pnr_command)
revb_words = $(cluster_words) | $(revb_env)

.PHONY: revb eco-revb groute-revb finish-revb

revb: finish-revb
eco-revb: $(revb_build)/6_eco.odb
finish-revb: $(revb_build)/7_finish.odb

# The ECO up to its global route, to judge the cell count, congestion and
# timing before detailed routing: 6_eco_moved.odb (moves and trunks) and
# 6_eco_groute.odb (after repair)
groute-revb: THREADS = $(revb_threads)
groute-revb: $(revb_start)
	@mkdir -p $(revb_build)/logs $(revb_build)/reports
	@echo "groute-revb: 6_eco_groute"
	@REVB_STOP=groute SDC_SCAN_FREE=1 REVA_DB=$(revb_start) $(revb_pnr) eco/revb.tcl \
	  > $(revb_build)/logs/6_eco_groute.log 2>&1 || { tail -40 $(revb_build)/logs/6_eco_groute.log ; exit 1 ; }
	@grep "^revb:" $(revb_build)/logs/6_eco_groute.log

# $(call revb_reports,STAGE)
define revb_reports
	@for mode in func shift ; do \
	  STAGE=$(1) SIGNOFF_MODE=$$mode $(revb_pnr) flow/report.tcl \
	    > $(revb_build)/logs/$(1)_$$mode.log 2>&1 \
	    || { tail -30 $(revb_build)/logs/$(1)_$$mode.log ; exit 1 ; } ; \
	  grep "^$(1) $$mode:" $(revb_build)/logs/$(1)_$$mode.log ; \
	done
endef

# Pins, port registers, clock leaves, rebuffering and incremental route
$(revb_build)/6_eco.odb.md5: $(revb_start) eco/revb.tcl $(revb_sdc) $(cluster_scripts) FORCE
	$(call stamp,$(revb_words))

$(revb_build)/6_eco.odb: $(revb_build)/6_eco.odb.md5
	@mkdir -p $(revb_build)/logs $(revb_build)/reports
	@echo "eco-revb: 6_eco"
	@SDC_SCAN_FREE=1 REVA_DB=$(revb_start) $(revb_pnr) eco/revb.tcl > $(revb_build)/logs/6_eco.log 2>&1 \
	  || { tail -40 $(revb_build)/logs/6_eco.log ; exit 1 ; }
	$(call revb_reports,6_eco)

# Hold, fill, final database, netlist and GDS, as for revision A; the scan
# chains are revision A's
$(revb_build)/7_finish.odb.md5: $(revb_build)/6_eco.odb flow/finish.tcl flow/layout.py \
  flow/merge_blocks.py $(cluster_scripts) $(revb_sdc) $(lfc_cluster_BLOCK_GDS) FORCE
	$(call stamp,$(revb_words))

$(revb_build)/7_finish.odb: $(revb_build)/7_finish.odb.md5
	@echo "finish-revb: 7_finish"
	@SDC_SCAN_FREE=1 $(revb_pnr) flow/finish.tcl > $(revb_build)/logs/7_finish.log 2>&1 \
	  || { tail -40 $(revb_build)/logs/7_finish.log ; exit 1 ; }
	$(call revb_reports,7_finish)
	@cp $(cluster_build)/scan_chains.txt $(revb_build)/scan_chains.txt
	@MACRO_LEFS="$(MACRO_LEFS) $(lfc_cluster_LEFS)" \
	  $(klayout_command) -r flow/layout.py -rd def_file=$(revb_build)/final.def \
	  -rd gds=$(revb_build)/final.gds > $(revb_build)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(revb_build)/logs/7_gds.log ; exit 1 ; }
	@BLOCK_GDS="$(lfc_cluster_BLOCK_GDS)" \
	  $(klayout_command) -r flow/merge_blocks.py -rd gds=$(revb_build)/final.gds \
	  >> $(revb_build)/logs/7_gds.log 2>&1 || { tail -20 $(revb_build)/logs/7_gds.log ; exit 1 ; }
	@MACRO_LEFS="$(MACRO_LEFS) $(lfc_cluster_LEFS)" \
	  $(klayout_command) -r flow/layout.py -rd def_file=$(revb_build)/final.def \
	  -rd png=$(revb_build)/7_finish.png > $(revb_build)/logs/7_finish_picture.log 2>&1 \
	  || { tail -20 $(revb_build)/logs/7_finish_picture.log ; exit 1 ; }

# -----------------------------------------------------------------------------
# Own check of the pin plan, budgets and port register clocks
# -----------------------------------------------------------------------------
# check-revb holds revision B's final database (REVB_STAGE) to the east pin
# plan, the 417 ps link budgets and the port registers' clock arrivals;
# check-revb-cases shows each bad constraint file under tests/cases/revb_link
# failing the item that its '# fails:' line names.
REVB_STAGE ?= 7_finish
REVB_DIR   ?= $(BUILD_ROOT)/checks
REVB_SDC   ?= $(revb_sdc)

.PHONY: check-revb check-revb-cases

check-revb: THREADS = $(revb_threads)
check-revb:
	@mkdir -p $(REVB_DIR)
	@rm -f $(REVB_DIR)/lfc_cluster_revb_link.txt
	@$(revb_env) SDC_FILE=$(REVB_SDC) SIGNOFF_MODE=func STAGE=$(REVB_STAGE) \
	  MACRO_LEFS="$(MACRO_LEFS) $(lfc_cluster_LEFS)" LIB_FILES="$(call cluster_libs,SS)" LIB_FILES_FAST= \
	  REPORT=$(REVB_DIR)/lfc_cluster_revb_link.txt \
	  $(pnr_command) checks/revb_link.tcl > $(REVB_DIR)/lfc_cluster_revb_link.log 2>&1 ; \
	  status=$$? ; cat $(REVB_DIR)/lfc_cluster_revb_link.txt 2>/dev/null \
	  || tail -20 $(REVB_DIR)/lfc_cluster_revb_link.log ; exit $$status

check-revb-cases:
	@mkdir -p $(REVB_DIR)/cases
	@caught=0 ; missed=0 ; \
	for case in tests/cases/revb_link/*.sdc ; do \
	  name=revb_link-$$(basename $$case .sdc) ; \
	  item=$$(sed -n 's/^# fails: *//p' $$case) ; \
	  log=$(REVB_DIR)/cases/$$name.log ; \
	  $(MAKE) --no-print-directory check-revb REVB_DIR=$(REVB_DIR)/cases/$$name REVB_SDC=$$case \
	    > $$log 2>&1 ; status=$$? ; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL $$item:" $$log ; then \
	    echo "caught  $$name ($$item)" ; caught=$$((caught + 1)) ; \
	  else \
	    echo "MISSED  $$name ($$item)" ; missed=$$((missed + 1)) ; \
	  fi ; \
	done ; \
	echo "revb link cases: $$caught caught, $$missed missed" ; [ $$missed -eq 0 ]
