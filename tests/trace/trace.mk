TRACE_HOME := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TRACE_DIR := build/trace
TRACE_REFERENCE := build/gemm_eco/src
TRACE_COPY := build/gemm_lp/src
TRACE_RUNS = $(BENCH_RUNS)
CLEAN_DIRS += $(TRACE_DIR)

# two builds or runs side by side, each with the bench's job count
TRACE_PARALLEL := 2

# the bench's own command with the harness as top
TRACE_VERILATOR = $(subst --top-module gemm_tb,--top-module gemm_trace,$(BENCH_VERILATOR))

# registers without a reset start at zero in every copy
# the bench's +verilator+rand+reset+2 draws each start value from the register's name and scope, so a
# renamed register would start at another value and the traces would differ with no fault
TRACE_START := +verilator+rand+reset+0

# targets that make the copies
TRACE_SOURCE_TARGET.build/gemm_eco/src := eco-source
TRACE_SOURCE_TARGET.build/gemm_1200/src := grade-source
TRACE_SOURCE_TARGET.build/gemm_lp/src := lp-source

trace_name = $(notdir $(patsubst %/src,%,$(1)))
trace_sources = $(1)/rtl/gemm_pkg.sv $(filter-out $(1)/rtl/gemm_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) \
  $(sort $(wildcard $(1)/tb/cells/*.v $(1)/tb/macros/*.v)) $(1)/tb/gemm_tb.sv
trace_files = $(foreach run,$(2),$(foreach source,$(1),$(TRACE_DIR)/$(call trace_name,$(source))/$(run).trace))
trace_package = $(1)/rtl/gemm_pkg.sv
trace_make_sources = $(if $(strip $(1)),$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(1))

.PHONY: trace-compare trace-compare-fault

# $(call trace_build,NAME,SOURCE)
# the harness is built again when the hash of the copy's sources, the harness or the command changes
define trace_build
$(TRACE_DIR)/$(1)/stamp: FORCE
	@mkdir -p $$(@D)
	@test -f $(2)/patched || { echo "trace: $(2) has not been made"; exit 1; }
	@test -n "$$(findstring --top-module gemm_tb,$$(BENCH_VERILATOR))" || { echo "trace: no bench command"; exit 1; }
	@{ sha256sum $(call trace_sources,$(2)) $(TRACE_HOME)/gemm_trace.sv $(TRACE_HOME)/outputs.py; \
	  echo '$$(TRACE_VERILATOR)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TRACE_DIR)/$(1)/obj/gemm_trace: $(TRACE_DIR)/$(1)/stamp
	rm -rf $(TRACE_DIR)/$(1)/obj
	python3 $(TRACE_HOME)/outputs.py $(2)/rtl/gemm.sv bench.dut > $(TRACE_DIR)/$(1)/gemm_outputs.svh
	$$(TRACE_VERILATOR) --Mdir $(TRACE_DIR)/$(1)/obj -o gemm_trace -I$(TRACE_DIR)/$(1) \
	  $(call trace_sources,$(2)) $(TRACE_HOME)/gemm_trace.sv > $(TRACE_DIR)/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(TRACE_DIR)/$(1)/build.log; exit 1; }

# the trace is kept whatever the bench says, and the verdict goes beside it
$(TRACE_DIR)/$(1)/%.trace: $(TRACE_DIR)/$(1)/obj/gemm_trace
	@rm -f $$@.new $(TRACE_DIR)/$(1)/$$*.bench
	$$< $(TRACE_START) +test=$$* +period_ns=$(BENCH_PERIOD_NS) +cases=$(2)/tests/cases +trace=$$@.new \
	  > $(TRACE_DIR)/$(1)/$$*.log 2>&1 || true
	@if grep -v '^- ' $(TRACE_DIR)/$(1)/$$*.log | tail -n 1 | grep -qx 'BENCH PASS' && \
	  ! grep -q 'BENCH FAIL' $(TRACE_DIR)/$(1)/$$*.log; then \
	  echo pass > $(TRACE_DIR)/$(1)/$$*.bench; \
	else \
	  echo FAIL > $(TRACE_DIR)/$(1)/$$*.bench; \
	fi
	mv $$@.new $$@
endef

TRACE_FAULT := $(TRACE_DIR)/fault/src
$(foreach source,$(sort $(TRACE_REFERENCE) $(TRACE_COPY) $(TRACE_FAULT)),\
  $(eval $(call trace_build,$(call trace_name,$(source)),$(source))))

# every bench run on both copies
# the copies are made first, by a make of their own, so that the builds see their files
TRACE_PAIR = $(call trace_name,$(TRACE_REFERENCE))-$(call trace_name,$(TRACE_COPY))

trace-compare:
	$(call trace_make_sources,$(TRACE_SOURCE_TARGET.$(TRACE_REFERENCE)) $(TRACE_SOURCE_TARGET.$(TRACE_COPY)))
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory -k -j $(TRACE_PARALLEL) \
	  $(call trace_files,$(TRACE_REFERENCE) $(TRACE_COPY),$(TRACE_RUNS)) || echo "trace-compare: some runs were not made"
	@mkdir -p $(TRACE_DIR)/$(TRACE_PAIR)
	@failed=0; \
	for run in $(TRACE_RUNS); do \
	  verdict=pass; \
	  for name in $(call trace_name,$(TRACE_REFERENCE)) $(call trace_name,$(TRACE_COPY)); do \
	    if ! grep -qx pass $(TRACE_DIR)/$$name/$$run.bench 2>/dev/null; then \
	      echo "trace-compare: $$run, the bench did not pass on $$name"; verdict=FAIL; \
	    fi; \
	  done; \
	  python3 $(TRACE_HOME)/compare.py $(TRACE_DIR)/$(call trace_name,$(TRACE_REFERENCE))/$$run.trace \
	    $(TRACE_DIR)/$(call trace_name,$(TRACE_COPY))/$$run.trace \
	    --packages $(call trace_package,$(TRACE_REFERENCE)) $(call trace_package,$(TRACE_COPY)) \
	    > $(TRACE_DIR)/$(TRACE_PAIR)/$$run.txt 2>&1 || verdict=FAIL; \
	  echo "trace-compare: $$run $$verdict, $$(tail -n 1 $(TRACE_DIR)/$(TRACE_PAIR)/$$run.txt | sed 's/^trace compare: //')"; \
	  if [ $$verdict != pass ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "trace-compare: $(TRACE_REFERENCE) against $(TRACE_COPY), $$failed of $(words $(TRACE_RUNS)) runs failed"; \
	test $$failed -eq 0

# a scratch copy of the reference with one output a cycle late, on which the comparison must fail at
# that output
TRACE_FAULT_PATCH := $(TRACE_HOME)/ring_out_valid_delay.patch
TRACE_FAULT_PORT := ring_out_valid
TRACE_FAULT_RUN := workload

trace-compare-fault:
	$(call trace_make_sources,$(TRACE_SOURCE_TARGET.$(TRACE_REFERENCE)))
	rm -rf $(TRACE_FAULT) && mkdir -p $(TRACE_FAULT)/tests
	cp -r $(TRACE_REFERENCE)/rtl $(TRACE_REFERENCE)/tb $(TRACE_FAULT)/
	cp -r $(TRACE_REFERENCE)/tests/cases $(TRACE_FAULT)/tests/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(TRACE_FAULT) < $(TRACE_FAULT_PATCH)
	touch $(TRACE_FAULT)/patched
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory -j $(TRACE_PARALLEL) \
	  $(call trace_files,$(TRACE_REFERENCE) $(TRACE_FAULT),$(TRACE_FAULT_RUN))
	@result=$(TRACE_DIR)/fault/$(TRACE_FAULT_RUN).txt; \
	python3 $(TRACE_HOME)/compare.py $(call trace_files,$(TRACE_REFERENCE) $(TRACE_FAULT),$(TRACE_FAULT_RUN)) \
	  --packages $(call trace_package,$(TRACE_REFERENCE)) $(call trace_package,$(TRACE_FAULT)) > $$result 2>&1; \
	status=$$?; \
	head -n 3 $$result; \
	echo "trace-compare-fault: the bench says $$(cat $(TRACE_DIR)/fault/$(TRACE_FAULT_RUN).bench) on the fault"; \
	if [ $$status -eq 1 ] && tail -n 1 $$result | grep -q 'first at [0-9]* ps in $(TRACE_FAULT_PORT)$$'; then \
	  echo "trace-compare-fault: pass, the comparison failed first at $(TRACE_FAULT_PORT)"; \
	else \
	  tail -n 1 $$result; \
	  echo "trace-compare-fault: FAIL, the comparison exited $$status and did not fail first at $(TRACE_FAULT_PORT)"; \
	  exit 1; \
	fi
