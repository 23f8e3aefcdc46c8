# release 1.4: patched copy of the sources and synthesis of its top
# the copy is made by the grade's rules with release 1.4's patches, so the same guards hold it: the
# bench, model and cases must equal the locked ones with release 1.2's patch in every line but the
# expected REVISION value, and a further patch may name files under rtl/ only
LP_SOURCE := build/gemm_lp/src
LP_SYNTH_DIR := build/gemm_lp/synth
LP_BENCH_DIR := build/gemm_lp/bench
LP_REVISION_PATCH := lp/revision.patch
LP_RTL_PATCHES := $(sort $(wildcard lp/rtl/*.patch))
LP_SYNTH_INPUTS := tools/synth.tcl tools/synth_lp.tcl flow/common.tcl constraints/gemm_func.sdc
LP_RTL = $(addprefix $(LP_SOURCE)/,$(RTL))

# clock gates: words of 8 bits or more that share an enable, at most 64 bits behind a gate
LP_GATE_MIN_BITS := 8
LP_GATE_MAX_BITS := 64

.PHONY: lp-source lp-synth lp-bench

lp-source:
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory grade-source GRADE_SOURCE=$(LP_SOURCE) \
	  GRADE_REVISION_PATCH=$(LP_REVISION_PATCH) GRADE_RTL_PATCHES='$(LP_RTL_PATCHES)' GRADE_SYNTH_INPUTS='$(LP_SYNTH_INPUTS)'

# the top is synthesized again with clock gates on the enables that its RTL has; the tile is a black
# box timed by release 1.1's Liberty
LP_SYNTHESIS = $(call synthesize_gated,$(LP_SOURCE),gemm,constraints/gemm_func.sdc,$(LP_SYNTH_DIR),gemm_tile,$(LP_GATE_MIN_BITS),$(LP_GATE_MAX_BITS))

$(LP_SYNTH_DIR)/stamp: lp-source $(TILE_DIR)/gemm_tile_slow.lib FORCE
	@mkdir -p $(LP_SYNTH_DIR)
	$(file >$(LP_SOURCE)/synthesis.command,$(LP_SYNTHESIS))
	@sha256sum $(LP_SOURCE)/stamp $(LP_SOURCE)/synthesis.command $(TILE_DIR)/gemm_tile_slow.lib | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_SYNTH_DIR)/gemm.v: $(LP_SYNTH_DIR)/stamp
	mkdir -p $(LP_SOURCE)/build/gemm_tile
	cp $(TILE_DIR)/gemm_tile_slow.lib $(LP_SOURCE)/build/gemm_tile/
	$(LP_SYNTHESIS)

lp-synth: $(LP_SYNTH_DIR)/gemm.v

# the released bench's build and runs, on release 1.4's copy
lp-bench: lp-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(LP_BENCH_DIR) \
	  BENCH_SOURCES='$(LP_RTL) $(addprefix $(LP_SOURCE)/,$(BENCH_MODELS)) $(LP_SOURCE)/tb/gemm_tb.sv'

# data holds of release 1.4
# Each new enable is forced high in a copy of release 1.4's sources, which must then give release 1.2's
# traces, so that the hold only saves power; the faults that force each low are in signoff/gemm_lp.toml.
LP_FORCED_SOURCE := build/gemm_lp/forced_high/src
LP_HOLDS := 'op_tvalid\s*&\s*op_tready:beat_data' 'accepted:raw_wdata'

.PHONY: lp-holds-forced-high
lp-holds-forced-high: lp-source
	rm -rf $(dir $(LP_FORCED_SOURCE)) && mkdir -p $(LP_FORCED_SOURCE)
	cp -r $(addprefix $(LP_SOURCE)/,$(GRADE_FOLDERS)) $(LP_FORCED_SOURCE)/
	for hold in $(LP_HOLDS); do \
	  condition=$${hold%%:*}; register=$${hold#*:}; \
	  perl -0pi -e "s/if \($$condition\) begin(\s+$$register <=)/if (1\x27b1) begin\$$1/ or die \"no hold of $$register\n\"" \
	    $(LP_FORCED_SOURCE)/rtl/gemm_load.sv || exit 1; \
	done
	grep -c "if (1'b1) begin" $(LP_FORCED_SOURCE)/rtl/gemm_load.sv | grep -qx 2
	touch $(LP_FORCED_SOURCE)/patched
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory trace-compare TRACE_COPY=$(LP_FORCED_SOURCE) \
	  'TRACE_SOURCE_TARGET.$(LP_FORCED_SOURCE)='
