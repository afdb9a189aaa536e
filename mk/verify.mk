# -----------------------------------------------------------------------------
# verify.mk
# Equivalence, four-state reset and scan shift checks
# -----------------------------------------------------------------------------
# The top Makefile includes this file after mk/flow.mk, whose level variables
# (quadrant_rtl, cluster_rtl, corner_libs, pnr_command) it reads.

include tools/eq/commands.mk

VERIFY_DIR     := $(BUILD_ROOT)/verify
VERIFY_THREADS ?= 4
EQ_WALL        ?= 3600

.PHONY: bad-reset-x-ack eq-quadrant eq-cluster reset-x scan-shift-quadrant scan-shift-cluster \
        prove-bank-gate verify-bad-cases bad-eq bad-reset-x bad-scan-shift bad-bank-gate \
        prove-site-shift bad-site-shift bad-fuse-rule bad-scan-exit

# -----------------------------------------------------------------------------
# Netlists of layout stages
# -----------------------------------------------------------------------------
# Verilog of a saved stage, for example build/verify/netlist/lfc_quadrant/
# 5_groute.v. The latest stage of a level is the last one saved, or placement
# (where the chains are stitched) if none is.
layout_stages := 7_finish 6_eco 6_route 5_groute 4_cts 3_place
latest_stage   = $(or $(firstword $(foreach stage,$(layout_stages), \
                   $(if $(wildcard $(BUILD_ROOT)/$(1)/$(stage).odb),$(stage)))),3_place)
stage_netlist  = $(VERIFY_DIR)/netlist/$(1)/$(2).v

$(VERIFY_DIR)/netlist/%.v: THREADS = $(VERIFY_THREADS)
$(VERIFY_DIR)/netlist/%.v: $(BUILD_ROOT)/%.odb verify/write_netlist.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@STAGE_DB=$< NETLIST=$@ $(pnr_command) verify/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  && test -s $@ || { tail -20 $(@:.v=.log) ; echo "no netlist written from $<" ; exit 1 ; }

$(VERIFY_DIR)/cells/cells.v: verify/cell_models.py
	@mkdir -p $(@D)
	@python3 verify/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The synthesis netlist by default; EQ_STAGE=5_groute (or latest) takes a
# layout stage, EQ_NETLIST any netlist. Scan outputs come off both sides and
# scan_en is held 0, so a stitched netlist compares as well. The top compares
# each quadrant at its pins.
#
# The control rule (no new pulses on clocks, resets and crossings) is kept for
# the quadrant's synthesis netlist only. The top has two clocks, and in layout
# netlists the repair puts inverter pairs before register data pins, which the
# rule takes for possible pulses and which then leave the proof without an
# answer after ten minutes. Clock tree and reset paths of the layout are left
# to timing sign-off.
eq_clocks_quadrant := fclk
eq_clocks_cluster  := fclk cclk
eq_boxes_quadrant  :=
eq_boxes_cluster   := lfc_quadrant

# $(call eq_rules,SHORT,LEVEL)
define eq_rules
eq_stage_$(1)   = $$(if $$(filter latest,$$(EQ_STAGE)),$$(call latest_stage,$(2)),$$(EQ_STAGE))
eq_netlist_$(1) = $$(or $$(EQ_NETLIST),$$(if $$(EQ_STAGE),$$(call stage_netlist,$(2),$$(eq_stage_$(1)))), \
                    $$(BUILD_ROOT)/$(2)/synth.v)
eq_rule_$(1)    = $$(if $$(filter $$(BUILD_ROOT)/$(2)/synth.v,$$(eq_netlist_$(1))),,off)

eq-$(1): $$(eq_netlist_$(1))
	$$(equiv_command) --top $(2) --netlist $$< \
	  --run $$(VERIFY_DIR)/eq/$(2)/$$(basename $$(notdir $$<)) \
	  --libs "$$(call corner_libs,SS,1)" --clocks "$$(eq_clocks_$(1))" \
	  $$(addprefix --blackbox ,$$(eq_boxes_$(1))) --remove-port scan_out \
	  --hints $$(BUILD_ROOT)/$(2)/synth_stages $$(addprefix --control-rule ,$$(eq_rule_$(1))) \
	  --threads $$(VERIFY_THREADS) --wall $$(EQ_WALL) $$($(1)_rtl)
endef

$(foreach short,$(LEVELS),$(eval $(call eq_rules,$(short),$(level_$(short)))))

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------
# RESET_X_RTL replaces the RTL file list (the bad case passes a patched copy).
# RESET_X_NETLIST runs the same bench on gate netlists instead, for example
# "build/lfc_cluster/synth.v build/lfc_quadrant/synth.v".
RESET_X_DIR := $(VERIFY_DIR)/reset_x$(RESET_X_SUFFIX)
RESET_X_RTL ?= $(cluster_rtl)
sim_models  := sim/fakeram7_64x256.sv $(sort $(wildcard sim/cells/*.sv))
reset_x_files = $(if $(RESET_X_NETLIST), \
                  rtl/lfc_pkg.sv $(VERIFY_DIR)/cells/cells.v sim/fakeram7_64x256.sv $(RESET_X_NETLIST), \
                  $(RESET_X_RTL) $(sim_models)) verify/reset_x_tb.sv
reset_x_run   = $(if $(RESET_X_NETLIST),sim_check_gates,sim_check)

reset-x: $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST) $(VERIFY_DIR)/cells/cells.v)
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(abspath $(reset_x_files)) > $(RESET_X_DIR)/files.f
	@echo "reset-x: $(or $(RESET_X_NETLIST),RTL) in $(RESET_X_DIR)"
	@$(call $(reset_x_run),$(RESET_X_DIR)/files.f,reset_x_tb,$(RESET_X_DIR)) \
	  > $(RESET_X_DIR)/sim.log 2>&1 ; status=$$? ; \
	  grep "^reset_x" $(RESET_X_DIR)/sim.log | head -20 ; \
	  if [ $$status -ne 0 ] || ! grep -q "^reset_x: PASS" $(RESET_X_DIR)/sim.log ; then \
	    grep -v "^reset_x" $(RESET_X_DIR)/sim.log | tail -5 ; \
	    echo "reset-x: FAIL (exit $$status)" ; exit 1 ; \
	  fi

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
# Shifts random data through every chain of the latest layout stage, in the
# shift mode's clocks. SCAN_STAGE_<level> picks another stage, SCAN_NETLIST_
# <level> another netlist. At the cluster the quadrants' chains run through
# the quadrant netlist of its own latest stage.
#
# The same run then checks the scan exit. Every SRAM is loaded before the
# shift, a second shift leaves 1 in every flop, scan_en falls with both clocks
# running, both resets follow as at power-up, and no SRAM word may change.
# SCAN_PLUSARGS adds bench options (+stray_write for the bad case).
SCAN_STAGE_lfc_quadrant ?= $(call latest_stage,lfc_quadrant)
SCAN_STAGE_lfc_cluster  ?= $(call latest_stage,lfc_cluster)
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(call stage_netlist,$(1),$(SCAN_STAGE_$(1))))
scan_chains  = $(BUILD_ROOT)/$(1)/scan_chains.txt
scan_pair    = --netlist $(call scan_netlist,$(1)):$(call scan_chains,$(1))

scan_netlists_quadrant  = $(call scan_netlist,lfc_quadrant)
scan_netlists_cluster   = $(call scan_netlist,lfc_cluster) $(call scan_netlist,lfc_quadrant)
scan_define_cluster    := +define+SCAN_CLUSTER
scan_args_quadrant      = --chains $(call scan_chains,lfc_quadrant)
scan_args_cluster       = --chains $(call scan_chains,lfc_cluster) \
                          --quadrant-chains $(call scan_chains,lfc_quadrant)
scan_pairs_quadrant     = $(call scan_pair,lfc_quadrant)
scan_pairs_cluster      = $(call scan_pair,lfc_cluster) $(call scan_pair,lfc_quadrant)

# $(call scan_rules,SHORT,LEVEL)
define scan_rules
scan_dir_$(1) = $$(VERIFY_DIR)/scan_shift/$(2)$$(SCAN_SUFFIX)

scan-shift-$(1): $$(scan_netlists_$(1)) $$(VERIFY_DIR)/cells/cells.v
	@mkdir -p $$(scan_dir_$(1))
	@rm -f $$(scan_dir_$(1))/dump.txt $$(scan_dir_$(1))/fill.txt
	@printf '%s\n' $$(scan_define_$(1)) $$(abspath rtl/lfc_pkg.sv $$(VERIFY_DIR)/cells/cells.v \
	  sim/fakeram7_64x256.sv $$(scan_netlists_$(1)) verify/scan_shift_tb.sv) \
	  > $$(scan_dir_$(1))/files.f
	@python3 verify/scan_shift.py fill $$(scan_args_$(1)) $$(scan_pairs_$(1)) \
	  --fill $$(scan_dir_$(1))/fill.txt
	@cycles=$$$$(python3 verify/scan_shift.py cycles $$(scan_args_$(1))) && \
	  echo "scan-shift-$(1): $$$$cycles cycles through $$(scan_netlists_$(1))" && \
	  $$(call sim_check_gates,$$(scan_dir_$(1))/files.f,scan_shift_tb,$$(scan_dir_$(1)), \
	    +cycles=$$$$cycles +dump=$$(abspath $$(scan_dir_$(1)))/dump.txt \
	    +fill=$$(abspath $$(scan_dir_$(1)))/fill.txt $$(SCAN_PLUSARGS)) \
	    > $$(scan_dir_$(1))/sim.log 2>&1 ; status=$$$$? ; \
	  test -s $$(scan_dir_$(1))/dump.txt || { tail -20 $$(scan_dir_$(1))/sim.log ; exit 1 ; } ; \
	  python3 verify/scan_shift.py check $$(scan_args_$(1)) $$(scan_pairs_$(1)) \
	    --dump $$(scan_dir_$(1))/dump.txt || status=1 ; \
	  grep "scan_exit" $$(scan_dir_$(1))/sim.log | head -40 ; \
	  if [ $$$$status -ne 0 ] || ! grep -q "^scan_exit: PASS" $$(scan_dir_$(1))/sim.log ; then \
	    grep -v "scan_exit" $$(scan_dir_$(1))/sim.log | tail -5 ; \
	    echo "scan-shift-$(1): FAIL (exit $$$$status)" ; exit 1 ; \
	  fi
endef

$(foreach short,$(LEVELS),$(eval $(call scan_rules,$(short),$(level_$(short)))))

# -----------------------------------------------------------------------------
# Row gate proof
# -----------------------------------------------------------------------------
# A row's bank clock gate forced on leaves its banks as designed under legal
# use, so the mutants that force a bank_enable or the gate's enable pin on
# change no pin. The proof job names its files relative to verify/.
BANK_GATE_DIR := $(VERIFY_DIR)/bank_gate
bank_gate_files := rtl/lfc_pkg.sv verify/lock_flop.sv rtl/lfc_write_lock.sv rtl/lfc_lane_assembly.sv rtl/lfc_quad_config.sv rtl/lfc_clock_gate.sv \
                   sim/cells/ICGx1_ASAP7_75t_L.sv verify/bank_gate_sram.sv verify/bank_gate_miter.sv \
                   verify/bank_gate.sby

# $(call bank_gate_proof,ROOT,DIR)
bank_gate_proof = (rm -rf $(abspath $(2)) && cd $(1)/verify && sby -f -d $(abspath $(2)) bank_gate.sby > /dev/null 2>&1 ; \
                   tail -n 1 $(abspath $(2))/logfile.txt ; grep -q "DONE .PASS" $(abspath $(2))/logfile.txt)

prove-bank-gate: $(bank_gate_files)
	@mkdir -p $(VERIFY_DIR)
	@$(call bank_gate_proof,.,$(BANK_GATE_DIR))

# -----------------------------------------------------------------------------
# Repair setting proof
# -----------------------------------------------------------------------------
# The rows' repair settings equal the decode of the quadrant's fuse pins two
# edges back, whatever the other inputs do, which the setup false path of
# the quadrant's constraints rests on.
SITE_SHIFT_DIR := $(VERIFY_DIR)/site_shift
site_shift_files := rtl/lfc_pkg.sv rtl/lfc_latch_hi.sv rtl/lfc_latch_lo.sv rtl/lfc_clock_gate.sv \
                    rtl/lfc_sync.sv rtl/lfc_reset_sync.sv rtl/lfc_tile.sv rtl/lfc_tile_row.sv \
                    verify/lock_flop.sv rtl/lfc_write_lock.sv \
                    rtl/lfc_lane_assembly.sv rtl/lfc_quad_config.sv rtl/lfc_quadrant.sv \
                    sim/cells/ICGx1_ASAP7_75t_L.sv verify/bank_gate_sram.sv verify/site_shift_latches.sv \
                    verify/site_shift_miter.sv verify/site_shift.sby

# $(call site_shift_proof,ROOT,DIR)
site_shift_proof = (rm -rf $(abspath $(2)) && cd $(1)/verify && sby -f -d $(abspath $(2)) site_shift.sby > /dev/null 2>&1 ; \
                    tail -n 1 $(abspath $(2))/logfile.txt ; grep -q "DONE .PASS" $(abspath $(2))/logfile.txt)

prove-site-shift: $(site_shift_files)
	@mkdir -p $(VERIFY_DIR)
	@$(call site_shift_proof,.,$(SITE_SHIFT_DIR))

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each check must fail on its bad input, with the failure named below; a bad
# case that passes, or fails for another reason, fails its target.
CASES_DIR   := $(VERIFY_DIR)/cases
bad_rtl_dir := $(CASES_DIR)/rtl_no_status_reset
bad_gate_v  := $(CASES_DIR)/lfc_quadrant_bad_gate.v
bad_link_v  := $(CASES_DIR)/lfc_quadrant_broken_link.v
verify_make  = $(MAKE) --no-print-directory -f Makefile \
               $(if $(shell grep -l mk/verify.mk Makefile),,-f mk/verify.mk)

# $(call expect_failure,NAME,COMMAND,PATTERN,LOG)
define expect_failure
	@echo "bad case $(1)"
	@$(2) > $(4) 2>&1 ; status=$$? ; grep -v "^tools/eq" $(4) ; \
	  if [ $$status -eq 0 ] ; then echo "bad case $(1): the check passed" ; exit 1 ; fi ; \
	  if ! grep -q $(3) $(4) ; then echo "bad case $(1): failed without the expected message" ; exit 1 ; fi ; \
	  echo "bad case $(1): failed as expected"
endef

verify-bad-cases: bad-eq bad-reset-x bad-scan-shift bad-scan-exit bad-bank-gate bad-site-shift bad-fuse-rule

bad-eq: $(BUILD_ROOT)/lfc_quadrant/synth.v
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/verify/eq_bad_gate.py $< $(bad_gate_v)
	$(call expect_failure,eq-quadrant,$(verify_make) -o $< eq-quadrant EQ_NETLIST=$(bad_gate_v), \
	  "NOT-EQUIVALENT (exit 1)",$(CASES_DIR)/eq.log)

bad-reset-x:
	@rm -rf $(bad_rtl_dir) && mkdir -p $(bad_rtl_dir)/rtl
	cp $(filter rtl/%,$(cluster_rtl)) $(bad_rtl_dir)/rtl/
	patch -s -d $(bad_rtl_dir) -p1 --no-backup-if-mismatch < tests/cases/verify/reset_x_no_status_reset.patch
	$(call expect_failure,reset-x,$(verify_make) reset-x RESET_X_SUFFIX=_bad \
	  RESET_X_RTL="$(addprefix $(bad_rtl_dir)/,$(cluster_rtl))","unknown output: rp_ack 1 rp_rdata 0000000X", \
	  $(CASES_DIR)/reset_x.log)

# A loader without the reset of rp_ack: the port answers from the else branch
# only after the reset, so rp_ack stays unknown through it.
bad_ack_dir := $(CASES_DIR)/rtl_no_ack_reset

bad-reset-x-ack:
	@rm -rf $(bad_ack_dir) && mkdir -p $(bad_ack_dir)/rtl
	@cp $(filter rtl/%,$(cluster_rtl)) $(bad_ack_dir)/rtl/
	@patch -s -d $(bad_ack_dir) -p1 --no-backup-if-mismatch < tests/cases/verify/reset_x_no_ack_reset.patch
	$(call expect_failure,reset-x rp_ack,$(verify_make) reset-x RESET_X_SUFFIX=_bad_ack \
	  RESET_X_RTL="$(addprefix $(bad_ack_dir)/,$(cluster_rtl))","unknown output: rp_ack x", \
	  $(CASES_DIR)/reset_x_ack.log)

bad_gate_dir := $(CASES_DIR)/bank_gate_load_only

bad-bank-gate:
	@rm -rf $(bad_gate_dir) && mkdir -p $(bad_gate_dir)
	@tar -cf - $(bank_gate_files) | tar -xf - -C $(bad_gate_dir)
	@patch -s -d $(bad_gate_dir) -p1 --no-backup-if-mismatch < tests/cases/verify/bank_gate_load_only.patch
	$(call expect_failure,prove-bank-gate,$(call bank_gate_proof,$(bad_gate_dir),$(bad_gate_dir)/proof), \
	  "DONE .FAIL",$(CASES_DIR)/bank_gate.log)

# The bench's fuse rule fails a run that sets the fuses after the fold reset
bad_fuse_dir := $(CASES_DIR)/fuse_after_release
bad_fuse_tb  := tb/lfc_model_pkg.sv tb/lfc_image_pkg.sv tb/lfc_cluster_tb.sv
bad-fuse-rule:
	@rm -rf $(bad_fuse_dir) && mkdir -p $(bad_fuse_dir)
	@tar -cf - $(bad_fuse_tb) | tar -xf - -C $(bad_fuse_dir)
	@patch -s -d $(bad_fuse_dir) -p1 --no-backup-if-mismatch < tests/cases/bench/fuse_after_release.patch
	$(call expect_failure,fuse-rule,($(MAKE) -s bench-verilator BENCH_DIR=$(bad_fuse_dir)/bench \
	  BENCH_RUNS=+test=repair,+seed=3 BENCH_TB="$(addprefix $(bad_fuse_dir)/,$(bad_fuse_tb))" ; status=$$? ; \
	  cat $(bad_fuse_dir)/bench/verilator/test-repair_seed-3.log ; exit $$status), \
	  "fuse_repair changed while the fold reset was released",$(CASES_DIR)/fuse_rule.log)

# A repair setting that also waits on an enable no longer trails the pins
bad_shift_dir := $(CASES_DIR)/site_shift_enabled
bad-site-shift:
	@rm -rf $(bad_shift_dir) && mkdir -p $(bad_shift_dir)
	@tar -cf - $(site_shift_files) | tar -xf - -C $(bad_shift_dir)
	@patch -s -d $(bad_shift_dir) -p1 --no-backup-if-mismatch < tests/cases/verify/site_shift_enabled.patch
	$(call expect_failure,prove-site-shift,$(call site_shift_proof,$(bad_shift_dir),$(bad_shift_dir)/proof), \
	  "DONE .FAIL",$(CASES_DIR)/site_shift.log)

bad-scan-shift: $(call scan_netlist,lfc_quadrant)
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/verify/scan_broken_link.py $< $(call scan_chains,lfc_quadrant) $(bad_link_v)
	$(call expect_failure,scan-shift-quadrant,$(verify_make) -o $< scan-shift-quadrant \
	  SCAN_NETLIST_lfc_quadrant=$(bad_link_v) SCAN_SUFFIX=_bad,"does not follow scan_in", \
	  $(CASES_DIR)/scan_shift.log)

# The bench overwrites word 0 of one SRAM through its array after scan_en
# falls, as a write that passed the lock would
bad-scan-exit: $(call scan_netlist,lfc_quadrant)
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,scan-shift-quadrant scan exit,$(verify_make) -o $< scan-shift-quadrant \
	  SCAN_PLUSARGS=+stray_write SCAN_SUFFIX=_stray,"u_macro word 0 changed",$(CASES_DIR)/scan_exit.log)
