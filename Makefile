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
-include flow/eco_source.mk
-include flow/eco_start.mk
-include flow/eco.mk
-include flow/grade_timing.mk
-include flow/release_guards.mk
-include flow/grade_source.mk
-include flow/grade.mk
-include flow/grade_checks.mk
-include flow/grade_report.mk
-include tools/lp.mk
-include flow/lp_source.mk
-include flow/lp.mk
-include flow/lp_checks.mk
-include tests/trace/trace.mk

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

# hand-off views
# the top's GDS, LEF, netlist, extraction, constraints by mode and timing views come from release 1.2's
# metal-only change, and the tile's abstract, netlist and extraction from its layout of release 1.1, with
# the pin order of both levels
# the kit has one set of extraction rules, which sign-off applies at every corner, so the extraction of
# each corner is the same file
HANDOFF_DIR := build/handoff
HANDOFF_TOP := build/gemm_eco
CLEAN_DIRS += $(HANDOFF_DIR)

.PHONY: handoff
handoff: tile-final eco-final $(HANDOFF_TOP)/gemm_slow.lib $(HANDOFF_TOP)/gemm_func.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_DIR)/gemm.gds
	cp $(HANDOFF_TOP)/gemm.lef $(HANDOFF_DIR)/gemm.lef
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_DIR)/gemm.v
	for corner in slow typical fast; do cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF_DIR)/gemm_$$corner.spef; done
	cp build/gemm/scan_chains.txt $(HANDOFF_DIR)/gemm_scan_chains.txt
	cp $(HANDOFF_TOP)/gemm_func.sdc $(HANDOFF_TOP)/gemm_shift.sdc $(HANDOFF_DIR)/
	cp $(HANDOFF_TOP)/gemm_slow.lib $(HANDOFF_TOP)/gemm_typical.lib $(HANDOFF_TOP)/gemm_fast.lib $(HANDOFF_DIR)/
	cp $(TILE_DIR)/gemm_tile.lef $(TILE_DIR)/gemm_tile_slow.lib $(TILE_DIR)/gemm_tile_typical.lib \
	  $(TILE_DIR)/gemm_tile_fast.lib $(HANDOFF_DIR)/
	cp $(TILE_DIR)/6_final.v $(HANDOFF_DIR)/gemm_tile.v
	for corner in slow typical fast; do cp $(TILE_DIR)/6_final.spef $(HANDOFF_DIR)/gemm_tile_$$corner.spef; done
	python3 flow/pin_order.py $(TILE_DIR)/gemm_tile.lef $(TILE_DIR)/6_final.def $(HANDOFF_DIR)/gemm_tile_pin_order.csv
	python3 flow/pin_order.py $(HANDOFF_TOP)/gemm.lef $(HANDOFF_TOP)/6_final.def $(HANDOFF_DIR)/gemm_pin_order.csv
