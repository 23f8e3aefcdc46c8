BENCH_DIR := build/bench
BENCH_JOBS := 2
BENCH_PERIOD_NS := 0.889
BENCH_RUNS := workload exponents special rounding backpressure protocol parity enables ring reset_core reset_ring reset_min
RTL ?= rtl/gemm_pkg.sv $(filter-out rtl/gemm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard tb/cells/*.v tb/macros/*.v))
BENCH_SOURCES = $(RTL) $(BENCH_MODELS) tb/gemm_tb.sv
BENCH_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--top-module gemm_tb --build-jobs $(BENCH_JOBS) --verilate-jobs $(BENCH_JOBS) --threads 1
CLEAN_DIRS += $(BENCH_DIR)

.PHONY: bench bench-rows

$(BENCH_DIR)/obj/gemm_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/obj -o gemm_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

# every run from the project's root, judged as sign-off judges it
bench: $(BENCH_DIR)/obj/gemm_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_DIR)/obj/gemm_tb +verilator+rand+reset+2 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench: $$run pass"; \
	  else \
	    echo "bench: $$run FAIL"; grep -m 1 '^error' $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	grep -h '^FIGURE' $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS))); \
	test $$failed -eq 0

bench-rows:
	tests/rows/run.sh 6 $(BENCH_JOBS)
	tests/rows/run.sh 7 $(BENCH_JOBS)
