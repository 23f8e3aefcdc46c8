ECO_SOURCE := build/gemm_eco/src
ECO_SYNTH_DIR := build/gemm_eco/synth
ECO_BENCH_DIR := build/gemm_eco/bench
ECO_PATCH := eco/revision.patch
ECO_FOLDERS := rtl model tb tests
ECO_SYNTH_INPUTS := tools/synth.tcl flow/common.tcl constraints/gemm_func.sdc
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))

.PHONY: eco-source eco-synth eco-bench

# patched copy of the sources
# the copy is made again only when the hash of the patch and of the copied files changes
$(ECO_SOURCE)/stamp: FORCE
	@mkdir -p $(ECO_SOURCE)
	@{ find $(ECO_FOLDERS) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum; \
	  sha256sum $(ECO_PATCH) $(ECO_SYNTH_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/stamp
	rm -rf $(addprefix $(ECO_SOURCE)/,$(ECO_FOLDERS) tools flow constraints) $@
	cp -r $(ECO_FOLDERS) $(ECO_SOURCE)/
	cp --parents $(ECO_SYNTH_INPUTS) $(ECO_SOURCE)/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SOURCE)/patched

# synthesis of the patched RTL
# the script and settings of the released top, with the tile as a black box timed by its own Liberty
ECO_SYNTHESIS = $(call synthesize_copy,$(ECO_SOURCE),gemm,constraints/gemm_func.sdc,$(ECO_SYNTH_DIR),gemm_tile)

$(ECO_SYNTH_DIR)/stamp: $(ECO_SOURCE)/patched $(TILE_DIR)/gemm_tile_slow.lib FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	$(file >$(ECO_SOURCE)/synthesis.command,$(ECO_SYNTHESIS))
	@sha256sum $(ECO_SOURCE)/stamp $(ECO_SOURCE)/synthesis.command $(TILE_DIR)/gemm_tile_slow.lib | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/gemm.v: $(ECO_SYNTH_DIR)/stamp
	mkdir -p $(ECO_SOURCE)/build/gemm_tile
	cp $(TILE_DIR)/gemm_tile_slow.lib $(ECO_SOURCE)/build/gemm_tile/
	$(ECO_SYNTHESIS)

eco-synth: $(ECO_SYNTH_DIR)/gemm.v

# the released bench's build and runs, on the patched sources
eco-bench: $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_DIR) \
	  BENCH_SOURCES='$(ECO_RTL) $(addprefix $(ECO_SOURCE)/,$(BENCH_MODELS)) $(ECO_SOURCE)/tb/gemm_tb.sv'
