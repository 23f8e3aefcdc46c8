THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME
RTL := rtl/gemm_pkg.sv $(filter-out rtl/gemm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CLEAN_DIRS :=

.DEFAULT_GOAL := tile-place
.DELETE_ON_ERROR:
.PHONY: synth tile-place top-place ci-flow floorplan-checks clean FORCE

include tools/tools.mk
include flow/tile.mk
-include flow/top.mk
-include tb/bench.mk
-include ci.mk
-include flow/checks.mk

synth: $(SYNTH_DIR)/gemm_tile.v $(if $(wildcard rtl/gemm.sv),$(SYNTH_DIR)/gemm.v)

tile-place: $(TILE_DIR)/3_place.def $(TILE_DIR)/gemm_tile.lef doc/images/gemm_tile_placed.png

ifeq ($(wildcard flow/top.mk),)
top-place:
	@echo "top-place: flow/top.mk is missing" >&2; exit 1
endif

# the tile's flow through placement, its floorplan and scan checks, and the proof of its placed
# netlist against the RTL
ci-flow: $(TILE_DIR)/checks.passed $(TILE_DIR)/equivalence.passed

floorplan-checks: $(TILE_DIR)/checks.passed $(if $(wildcard flow/top.mk),top-checks)

clean:
	rm -rf $(CLEAN_DIRS) $(TOP_BUILD)
