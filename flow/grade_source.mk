GRADE_SOURCE := build/gemm_1200/src
GRADE_REFERENCE = $(patsubst %/src,%/reference,$(GRADE_SOURCE))
GRADE_SYNTH_DIR := build/gemm_1200/synth
GRADE_BENCH_DIR := build/gemm_1200/bench
GRADE_ECO_PATCH := eco/revision.patch
GRADE_REVISION_PATCH := grade/revision.patch
GRADE_RTL_PATCHES := $(sort $(wildcard grade/rtl/*.patch))
GRADE_FOLDERS := rtl model tb tests
GRADE_SYNTH_INPUTS := tools/synth.tcl flow/common.tcl constraints/gemm_func.sdc
GRADE_RTL = $(addprefix $(GRADE_SOURCE)/,$(RTL))
GRADE_GUARD := python3 flow/grade_guard.py
GRADE_PATCH = patch -p1 --batch --fuzz=0 --no-backup-if-mismatch

.PHONY: grade-source grade-source-fault grade-source-fault-bench grade-source-fault-patch grade-synth grade-bench

# patched copy of the grade's sources
# the copy is made again only when the hash of the patches, the copied files or the committed bench,
# model and cases changes
$(GRADE_SOURCE)/stamp: FORCE
	@mkdir -p $(GRADE_SOURCE)
	@{ find $(GRADE_FOLDERS) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum; \
	  sha256sum $(GRADE_ECO_PATCH) $(GRADE_REVISION_PATCH) $(GRADE_RTL_PATCHES) $(GRADE_SYNTH_INPUTS) flow/grade_guard.py; \
	  git rev-parse HEAD:tb HEAD:model HEAD:tests HEAD:$(GRADE_ECO_PATCH); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the grade's own patch may change only the RTL and the bench's expected REVISION value, and a further
# RTL patch only files under rtl/
$(GRADE_SOURCE)/patched: $(GRADE_SOURCE)/stamp
	rm -f $@
	$(GRADE_GUARD) patches --allow rtl/ --allow tb/gemm_tb.sv $(GRADE_REVISION_PATCH)
	$(GRADE_GUARD) patches --allow rtl/ $(GRADE_RTL_PATCHES)
	rm -rf $(addprefix $(GRADE_SOURCE)/,$(GRADE_FOLDERS) tools flow constraints)
	cp -r $(GRADE_FOLDERS) $(GRADE_SOURCE)/
	cp --parents $(GRADE_SYNTH_INPUTS) $(GRADE_SOURCE)/
	for file in $(GRADE_ECO_PATCH) $(GRADE_REVISION_PATCH) $(GRADE_RTL_PATCHES); do \
	  echo "applying $$file"; $(GRADE_PATCH) -d $(GRADE_SOURCE) < $$file || exit 1; \
	done

# reference: the committed bench, model and cases with release 1.2's patch
	rm -rf $(GRADE_REFERENCE) && mkdir -p $(GRADE_REFERENCE)
	git archive --format=tar -o $(GRADE_REFERENCE).tar HEAD rtl $(filter-out rtl,$(GRADE_FOLDERS))
	tar -xf $(GRADE_REFERENCE).tar -C $(GRADE_REFERENCE) && rm $(GRADE_REFERENCE).tar
	git show HEAD:$(GRADE_ECO_PATCH) | $(GRADE_PATCH) --quiet -d $(GRADE_REFERENCE)
	$(GRADE_GUARD) bench $(GRADE_REFERENCE) $(GRADE_SOURCE)
	touch $@

grade-source: $(GRADE_SOURCE)/patched

# both guards seen to stop on a planted bench hunk, which lets the backpressure run's slowest tile take
# every result beat at once
GRADE_FAULT_DIR := build/gemm_1200/guard_faults
GRADE_PLANTED_FROM := job.ready_percent = 10;
GRADE_PLANTED_TO := job.ready_percent = 100;

$(GRADE_FAULT_DIR)/planted.patch: $(GRADE_SOURCE)/patched
	rm -rf $(GRADE_FAULT_DIR) && mkdir -p $(GRADE_FAULT_DIR)/planted/tb $(GRADE_FAULT_DIR)/planted/rtl
	sed 's/^    $(GRADE_PLANTED_FROM)$$/    $(GRADE_PLANTED_TO)/' $(GRADE_SOURCE)/tb/gemm_tb.sv > $(GRADE_FAULT_DIR)/planted/tb/gemm_tb.sv
	diff -u --label a/tb/gemm_tb.sv --label b/tb/gemm_tb.sv $(GRADE_SOURCE)/tb/gemm_tb.sv \
	  $(GRADE_FAULT_DIR)/planted/tb/gemm_tb.sv > $@.new; test $$? -eq 1
	test $$(grep -c '^+ ' $@.new) -eq 1
	mv $@.new $@

grade-source-fault-bench: $(GRADE_FAULT_DIR)/planted.patch
	rm -rf $(GRADE_FAULT_DIR)/bench && mkdir -p $(GRADE_FAULT_DIR)/bench
	cat $(GRADE_REVISION_PATCH) $< > $(GRADE_FAULT_DIR)/bench/revision.patch
	@if $(MAKE) --no-print-directory grade-source GRADE_SOURCE=$(GRADE_FAULT_DIR)/bench/src \
	  GRADE_REVISION_PATCH=$(GRADE_FAULT_DIR)/bench/revision.patch > $(GRADE_FAULT_DIR)/bench.log 2>&1; then \
	  echo "grade-source-fault-bench: FAIL, the copy was made with the planted bench hunk"; exit 1; \
	elif grep 'grade guard: tb/gemm_tb.sv line [0-9]* differs: $(GRADE_PLANTED_TO)' $(GRADE_FAULT_DIR)/bench.log && \
	  grep 'make stops' $(GRADE_FAULT_DIR)/bench.log; then \
	  echo "grade-source-fault-bench: pass, the bench guard stopped make on the planted line"; \
	else \
	  tail -n 5 $(GRADE_FAULT_DIR)/bench.log; \
	  echo "grade-source-fault-bench: FAIL, make stopped, but not on the planted line"; exit 1; \
	fi

# a further RTL patch with a change of the rounder's comment and the same bench hunk
grade-source-fault-patch: $(GRADE_FAULT_DIR)/planted.patch
	rm -rf $(GRADE_FAULT_DIR)/patch && mkdir -p $(GRADE_FAULT_DIR)/patch
	sed 's|^  // output register with the FIFO behind it$$|  // output register with a skid buffer behind it|' \
	  $(GRADE_SOURCE)/rtl/gemm_rounder.sv > $(GRADE_FAULT_DIR)/planted/rtl/gemm_rounder.sv
	{ diff -u --label a/rtl/gemm_rounder.sv --label b/rtl/gemm_rounder.sv $(GRADE_SOURCE)/rtl/gemm_rounder.sv \
	  $(GRADE_FAULT_DIR)/planted/rtl/gemm_rounder.sv; test $$? -eq 1 && cat $<; } > $(GRADE_FAULT_DIR)/patch/10_skid.patch
	@if $(MAKE) --no-print-directory grade-source GRADE_SOURCE=$(GRADE_FAULT_DIR)/patch/src \
	  GRADE_RTL_PATCHES=$(GRADE_FAULT_DIR)/patch/10_skid.patch > $(GRADE_FAULT_DIR)/patch.log 2>&1; then \
	  echo "grade-source-fault-patch: FAIL, the copy was made with a bench hunk in a further RTL patch"; exit 1; \
	elif grep 'grade guard: $(GRADE_FAULT_DIR)/patch/10_skid.patch line [0-9]* names tb/gemm_tb.sv, outside rtl/' \
	  $(GRADE_FAULT_DIR)/patch.log && ! grep -q '^applying' $(GRADE_FAULT_DIR)/patch.log; then \
	  echo "grade-source-fault-patch: pass, the patch guard stopped make before any patch was applied"; \
	else \
	  tail -n 5 $(GRADE_FAULT_DIR)/patch.log; \
	  echo "grade-source-fault-patch: FAIL, make did not stop on the bench hunk's file name"; exit 1; \
	fi

grade-source-fault: grade-source-fault-bench grade-source-fault-patch

# synthesis of the grade's RTL with release 1.2's settings
# the tile is a black box timed by its own Liberty of release 1.2, and the period stays 889 ps, so that
# the cell count stays that of release 1.2 and 833 ps is closed in the layout
GRADE_SYNTHESIS = $(call synthesize_copy,$(GRADE_SOURCE),gemm,constraints/gemm_func.sdc,$(GRADE_SYNTH_DIR),gemm_tile)

$(GRADE_SYNTH_DIR)/stamp: $(GRADE_SOURCE)/patched $(TILE_DIR)/gemm_tile_slow.lib FORCE
	@mkdir -p $(GRADE_SYNTH_DIR)
	$(file >$(GRADE_SOURCE)/synthesis.command,$(GRADE_SYNTHESIS))
	@sha256sum $(GRADE_SOURCE)/stamp $(GRADE_SOURCE)/synthesis.command $(TILE_DIR)/gemm_tile_slow.lib | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_SYNTH_DIR)/gemm.v: $(GRADE_SYNTH_DIR)/stamp
	mkdir -p $(GRADE_SOURCE)/build/gemm_tile
	cp $(TILE_DIR)/gemm_tile_slow.lib $(GRADE_SOURCE)/build/gemm_tile/
	$(GRADE_SYNTHESIS)

grade-synth: $(GRADE_SYNTH_DIR)/gemm.v

# the released bench's build and runs, on the grade's copy
grade-bench: $(GRADE_SOURCE)/patched
	$(MAKE) --no-print-directory bench BENCH_DIR=$(GRADE_BENCH_DIR) BENCH_PERIOD_NS=0.833 \
	  BENCH_SOURCES='$(GRADE_RTL) $(addprefix $(GRADE_SOURCE)/,$(BENCH_MODELS)) $(GRADE_SOURCE)/tb/gemm_tb.sv'
