# ---------------------------------------------------------------------------
# bench.mk : top-level testbench runs in Verilator
# ---------------------------------------------------------------------------

BENCH_DIR    ?= build/tb
BENCH_BIN    := $(BENCH_DIR)/obj/Vcluster_timer_tb
BENCH_PERIOD ?= 7.518
BENCH_JOBS   ?= 4

SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                tb/kit_cells.sv

DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES  := tb/cluster_timer_tb.sv
BENCH_DEPS   := $(BENCH_FILES) tb/cluster_timer_tests.svh model/cluster_model.sv $(DESIGN_FILES)

# plusargs of each run, with spaces as commas
BENCH_RUNS   := test=workload test=idle test=resets test=races test=swap \
                test=calibration test=mbist test=wrap test=edges test=ahb \
                test=random,seed=1 test=random,seed=2

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_DEPS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --top-module cluster_timer_tb \
	  -Mdir $(BENCH_DIR)/obj -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(BENCH_MODELS) $(DESIGN_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

# every run from the project root; a run passes when its last line is BENCH PASS
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | grep -E 'BENCH (PASS|FAIL)' | tail -1); \
	  printf "%-22s %6.2f s  %s\n" $$run $$seconds "$${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "$$failed runs failed"; \
	[ $$failed -eq 0 ]
