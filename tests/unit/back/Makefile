ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/back
HERE := tests/unit/back
THREADS := 2
VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style
PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

# a run passes only on its own BENCH PASS line
define run
cd $(ROOT) && $(1) > $(2) 2>&1; status=$$?; grep -E 'passed|^BENCH' $(2); test $$status -eq 0 && grep -q '^BENCH PASS' $(2)
endef

.PHONY: all lane recombiner rounder chain rows6 rows7 clean recombiner_6 recombiner_7 recombiner_8 rounder_6 rounder_7 rounder_8 chain_6 chain_7 chain_8

all: lane recombiner rounder chain rows6 rows7

$(BUILD)/rows8/gemm_pkg.sv: $(ROOT)/rtl/gemm_pkg.sv
	mkdir -p $(dir $@)
	cp $< $@

$(BUILD)/rows%/gemm_pkg.sv: $(ROOT)/rtl/gemm_pkg.sv
	mkdir -p $(dir $@)
	sed 's/localparam int TILE_ROWS = 8;/localparam int TILE_ROWS = $*;/' $< > $@
	grep -q 'TILE_ROWS = $*;' $@

$(BUILD)/lane.hex: $(ROOT)/$(HERE)/round_vectors.py
	mkdir -p $(BUILD)
	$(PYTHON) $< --lanes $@ --count 20000 --seed 1

$(BUILD)/rows%/tile1.beat.hex $(BUILD)/rows%/tile2.beat.hex: $(ROOT)/$(HERE)/round_vectors.py
	mkdir -p $(BUILD)/rows$*
	$(PYTHON) $< --tile $(BUILD)/rows$*/tile1 --seed 1 --tile-rows $*
	$(PYTHON) $< --tile $(BUILD)/rows$*/tile2 --seed 2 --tile-rows $*

$(BUILD)/rows8/chain.beat.hex: $(ROOT)/$(HERE)/round_vectors.py $(ROOT)/model/gemm_model.py
	mkdir -p $(BUILD)/rows8
	$(PYTHON) $< --chain $(BUILD)/rows8/chain --tile-rows 8 --cases rounding,special,exponents,enables,workload

$(BUILD)/rows%/chain.beat.hex: $(ROOT)/$(HERE)/round_vectors.py $(ROOT)/model/gemm_model.py
	mkdir -p $(BUILD)/rows$*
	$(PYTHON) $< --chain $(BUILD)/rows$*/chain --tile-rows $* --cases short

lane: $(BUILD)/lane.hex
	cd $(ROOT) && $(VERILATOR) --top-module round_lane_tb -Mdir $(BUILD)/lane_obj -f $(HERE)/round_lane.f > $(BUILD)/lane_build.log 2>&1
	@$(call run,$(BUILD)/lane_obj/Vround_lane_tb +vectors=$(BUILD)/lane.hex,$(BUILD)/lane.log)

define rows_rules
$$(BUILD)/rows$(1)/recombiner.f $$(BUILD)/rows$(1)/rounder.f $$(BUILD)/rows$(1)/recombine_round.f: $$(BUILD)/rows$(1)/%.f: $$(ROOT)/$$(HERE)/%.f $$(BUILD)/rows$(1)/gemm_pkg.sv
	sed 's|^rtl/gemm_pkg.sv|build/back/rows$(1)/gemm_pkg.sv|' $$< > $$@

recombiner_$(1): $$(BUILD)/rows$(1)/recombiner.f
	cd $$(ROOT) && $$(VERILATOR) --top-module recombiner_tb -Mdir $$(BUILD)/rows$(1)/recombiner_obj -f $$(BUILD)/rows$(1)/recombiner.f > $$(BUILD)/rows$(1)/recombiner_build.log 2>&1
	@$$(call run,$$(BUILD)/rows$(1)/recombiner_obj/Vrecombiner_tb +gaps=0 +seed=1,$$(BUILD)/rows$(1)/recombiner_gaps0.log)
	@$$(call run,$$(BUILD)/rows$(1)/recombiner_obj/Vrecombiner_tb +gaps=20 +seed=2,$$(BUILD)/rows$(1)/recombiner_gaps20.log)
	@$$(call run,$$(BUILD)/rows$(1)/recombiner_obj/Vrecombiner_tb +gaps=70 +seed=3,$$(BUILD)/rows$(1)/recombiner_gaps70.log)
	@$$(call run,$$(BUILD)/rows$(1)/recombiner_obj/Vrecombiner_tb +gaps=20 +seed=4 +reset_cycle=300,$$(BUILD)/rows$(1)/recombiner_reset300.log)
	@$$(call run,$$(BUILD)/rows$(1)/recombiner_obj/Vrecombiner_tb +gaps=5 +seed=5 +reset_cycle=700,$$(BUILD)/rows$(1)/recombiner_reset700.log)

rounder_$(1): $$(BUILD)/rows$(1)/tile1.beat.hex $$(BUILD)/rows$(1)/rounder.f
	cd $$(ROOT) && $$(VERILATOR) --top-module rounder_tb -Mdir $$(BUILD)/rows$(1)/rounder_obj -f $$(BUILD)/rows$(1)/rounder.f > $$(BUILD)/rows$(1)/rounder_build.log 2>&1
	@$$(call run,$$(BUILD)/rows$(1)/rounder_obj/Vrounder_tb +tile_a=build/back/rows$(1)/tile1 +tile_b=build/back/rows$(1)/tile2 +ready=100 +seed=1,$$(BUILD)/rows$(1)/rounder_ready100.log)
	@$$(call run,$$(BUILD)/rows$(1)/rounder_obj/Vrounder_tb +tile_a=build/back/rows$(1)/tile1 +tile_b=build/back/rows$(1)/tile2 +ready=50 +seed=2,$$(BUILD)/rows$(1)/rounder_ready50.log)
	@$$(call run,$$(BUILD)/rows$(1)/rounder_obj/Vrounder_tb +tile_a=build/back/rows$(1)/tile1 +tile_b=build/back/rows$(1)/tile2 +ready=10 +seed=3,$$(BUILD)/rows$(1)/rounder_ready10.log)
	@$$(call run,$$(BUILD)/rows$(1)/rounder_obj/Vrounder_tb +tile_a=build/back/rows$(1)/tile1 +tile_b=build/back/rows$(1)/tile2 +ready=40 +seed=4 +reset_beat=20,$$(BUILD)/rows$(1)/rounder_reset.log)

chain_$(1): $$(BUILD)/rows$(1)/chain.beat.hex $$(BUILD)/rows$(1)/recombine_round.f
	cd $$(ROOT) && $$(VERILATOR) --top-module recombine_round_tb -Mdir $$(BUILD)/rows$(1)/chain_obj -f $$(BUILD)/rows$(1)/recombine_round.f > $$(BUILD)/rows$(1)/chain_build.log 2>&1
	@$$(call run,$$(BUILD)/rows$(1)/chain_obj/Vrecombine_round_tb +chain=build/back/rows$(1)/chain +ready=100 +gaps=10 +seed=1,$$(BUILD)/rows$(1)/chain_ready100.log)
	@$$(call run,$$(BUILD)/rows$(1)/chain_obj/Vrecombine_round_tb +chain=build/back/rows$(1)/chain +ready=40 +gaps=30 +seed=2,$$(BUILD)/rows$(1)/chain_ready40.log)
endef

$(foreach rows,6 7 8,$(eval $(call rows_rules,$(rows))))

recombiner: recombiner_8
rounder: rounder_8
chain: chain_8
rows6: recombiner_6 rounder_6 chain_6
rows7: recombiner_7 rounder_7 chain_7

clean:
	rm -rf $(BUILD)
