# -----------------------------------------------------------------------------
# bench.mk
# Testbench runs of the cluster in the simulator and Verilator
# -----------------------------------------------------------------------------
# $(SIM) comes from tools/tools.mk. Each run is one entry of BENCH_RUNS, its
# plusargs joined by commas; design.json lists the same runs.

BENCH_DIR     ?= build/bench
BENCH_TOP     := lfc_cluster_tb
BENCH_THREADS ?= 4

BENCH_RTL := rtl/lfc_pkg.sv $(filter-out rtl/lfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard sim/cells/*.sv)) sim/fakeram7_64x256.sv
BENCH_TB := tb/lfc_model_pkg.sv tb/lfc_image_pkg.sv tb/lfc_cluster_tb.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_INCLUDES := tb/lfc_cluster_dut.svh
BENCH_INCDIRS := $(sort $(dir $(BENCH_INCLUDES)))

BENCH_RUNS := \
  +test=workload,+seed=1 \
  +test=load_run_halt,+seed=2 \
  +test=repair,+seed=3 \
  +test=resets,+seed=4 \
  +test=sync,+seed=5 \
  +test=routing,+seed=6 \
  +test=latency,+seed=7 \
  +test=shift,+seed=8 \
  +test=lanes,+seed=9 \
  +test=random,+seed=10 \
  +test=config_pattern,+seed=11 \
  +test=crossing_race,+seed=12

# Same period as the sign-off run adds
BENCH_PERIOD ?= +period_ns=0.833

.PHONY: bench bench-verilator bench-files

FORCE:

bench-files: $(BENCH_DIR)/files.f

$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# The simulator, four states
# -----------------------------------------------------------------------------
bench: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '-_'); \
	  args=$$(echo $$run | tr ',' ' '); \
	  start=$$(date +%s.%N); \
	  $(SIM) sim $(addprefix -I ,$(BENCH_INCDIRS)) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	    --cache $(BENCH_DIR)/sim/cache --threads $(BENCH_THREADS) $$args $(BENCH_PERIOD) \
	    > $(BENCH_DIR)/sim/$$name.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/sim/$$name.log && \
	     [ "$$(grep -v '^- ' $(BENCH_DIR)/sim/$$name.log | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ]; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-28s %-4s %6.1f s\n' "$$name" $$verdict $$(awk "BEGIN { print $$end - $$start }"); \
	done; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Verilator, as the sign-off builds the bench
# -----------------------------------------------------------------------------
$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_DIR)/files.f $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) $(addprefix -I,$(BENCH_INCDIRS)) -f $(BENCH_DIR)/files.f \
	  --Mdir $(BENCH_DIR)/verilator/obj -o ../$(BENCH_TOP) -j $(BENCH_THREADS) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1)

bench-verilator: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '-_'); \
	  args=$$(echo $$run | tr ',' ' '); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/$(BENCH_TOP) $$args $(BENCH_PERIOD) > $(BENCH_DIR)/verilator/$$name.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/verilator/$$name.log && \
	     [ "$$(grep -v '^- ' $(BENCH_DIR)/verilator/$$name.log | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ]; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  seconds=$$(awk "BEGIN { print $$end - $$start }"); \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  printf '%-28s %-4s %6.1f s\n' "$$name" $$verdict $$seconds; \
	done; \
	printf '%-28s %-4s %6.1f s\n' total "" $$total; \
	grep -h '^FIGURE' $(BENCH_DIR)/verilator/*.log; \
	test $$failed -eq 0
