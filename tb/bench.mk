# ---------------------------------------------------------------------------
# bench.mk : top-level testbench runs in Verilator
# ---------------------------------------------------------------------------

BENCH_DIR    ?= build/tb
CHECKS_DIR   ?= build/tb_checks
ENGINES3_DIR ?= build/tb_engines3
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

# the counters run presets counters inside the design, so only the build
# with the bound checks has it
CHECKS_RUNS  := $(BENCH_RUNS) test=counters

# the runs in which several engines grow at once
ENGINES3_RUNS := test=races test=workload

.PHONY: bench bench-build bench-checks bench-checks-build bench-engines3 bench-engines3-build

# ---------------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------------

# $(1) build folder, $(2) extra options, $(3) optimization level
define bench_build
	mkdir -p $(1)
	verilator --cc --main --exe --timing --top-module cluster_timer_tb -o Vcluster_timer_tb \
	  -Mdir $(1)/obj -DFUNCTIONAL $(2) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 \
	  $(BENCH_MODELS) $(DESIGN_FILES) $(BENCH_FILES) > $(1)/build.log 2>&1
	$(MAKE) -s -C $(1)/obj -f Vcluster_timer_tb.mk -j $(BENCH_JOBS) OPT_FAST=$(3) OPT_GLOBAL=$(3) >> $(1)/build.log 2>&1
endef

# The sign-off bench: ports only.
$(BENCH_DIR)/obj/Vcluster_timer_tb: $(BENCH_DEPS)
	$(call bench_build,$(BENCH_DIR),,-O1)

# The same bench with the checks bound into the lanes, engines, clock gates
# and macros.
$(CHECKS_DIR)/obj/Vcluster_timer_tb: $(BENCH_DEPS)
	$(call bench_build,$(CHECKS_DIR),-DBOUND_CHECKS,-O1)

# The same bench with three cluster engines. It is compiled without
# optimization, which builds in about a tenth of the time, so that CI can
# run it. The sign-off command cannot take it, because its benches keep the
# design's parameters.
$(ENGINES3_DIR)/obj/Vcluster_timer_tb: $(BENCH_DEPS)
	$(call bench_build,$(ENGINES3_DIR),-DBENCH_ENGINES=3,-O0)

bench-build: $(BENCH_DIR)/obj/Vcluster_timer_tb $(ENGINES3_DIR)/obj/Vcluster_timer_tb

bench-checks-build: $(CHECKS_DIR)/obj/Vcluster_timer_tb

bench-engines3-build: $(ENGINES3_DIR)/obj/Vcluster_timer_tb

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Every run from the project root. A run passes when its last verdict is
# BENCH PASS and the simulator reports no error. The errors of a failed run
# are printed. $(1) build folder, $(2) runs
define run_list
	echo "$(1)"; \
	for run in $(2); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(1)/obj/Vcluster_timer_tb $$args +period_ns=$(BENCH_PERIOD) > $(1)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(1)/$$run.log | grep -E 'BENCH (PASS|FAIL)' | tail -1); \
	  printf "%-22s %6.2f s  %s\n" $$run $$seconds "$${last:-no verdict}"; \
	  grep -h '^latency:' $(1)/$$run.log | sed 's/^/    /'; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q '%Error' $(1)/$$run.log; then \
	    failed=$$((failed + 1)); \
	    grep -h -E '%Error|^ERROR' $(1)/$$run.log | head -5 | sed 's/^/    /'; \
	  fi; \
	done;
endef

# The one-engine runs and the three-engine runs, all run before the verdict
bench: $(BENCH_DIR)/obj/Vcluster_timer_tb $(ENGINES3_DIR)/obj/Vcluster_timer_tb
	@failed=0; \
	$(call run_list,$(BENCH_DIR),$(BENCH_RUNS)) \
	$(call run_list,$(ENGINES3_DIR),$(ENGINES3_RUNS)) \
	echo "$$failed runs failed"; \
	[ $$failed -eq 0 ]

bench-checks: $(CHECKS_DIR)/obj/Vcluster_timer_tb
	@failed=0; \
	$(call run_list,$(CHECKS_DIR),$(CHECKS_RUNS)) \
	echo "$$failed runs failed"; \
	[ $$failed -eq 0 ]

bench-engines3: $(ENGINES3_DIR)/obj/Vcluster_timer_tb
	@failed=0; \
	$(call run_list,$(ENGINES3_DIR),$(ENGINES3_RUNS)) \
	echo "$$failed runs failed"; \
	[ $$failed -eq 0 ]
