TILE_DIR := build/gemm_tile
SYNTH_DIR := build/synth
TILE_LOGS := $(TILE_DIR)/logs
TILE_SDC := constraints/gemm_tile_func.sdc constraints/gemm_tile_shift.sdc
FLOW_COMMON := flow/common.tcl /opt/signoff/sdc.tcl
SPARE_SCRIPTS := flow/spares.tcl flow/spare_cells.tcl
CLEAN_DIRS += $(SYNTH_DIR) $(TILE_DIR)

# stage commands
TILE_SYNTH = $(call synthesize,gemm_tile,constraints/gemm_tile_func.sdc,$(SYNTH_DIR))
TOP_SYNTH = $(call synthesize,gemm,constraints/gemm_func.sdc,$(SYNTH_DIR),gemm_tile)
TILE_FLOORPLAN = $(call layout,flow/tile_floorplan.tcl,$(TILE_LOGS)/2_1_floorplan.log,NETLIST=$(SYNTH_DIR)/gemm_tile.v RESULTS=$(TILE_DIR))
TILE_SCAN = $(call layout,flow/tile_scan.tcl,$(TILE_LOGS)/2_2_scan.log,RESULTS=$(TILE_DIR))
TILE_PLACE = $(call layout,flow/tile_place.tcl,$(TILE_LOGS)/3_place.log,RESULTS=$(TILE_DIR))
TILE_CHECKS = $(call layout,flow/tile_checks.tcl,$(TILE_LOGS)/checks.log,RESULTS=$(TILE_DIR))
TILE_CTS = $(call layout,flow/tile_cts.tcl,$(TILE_LOGS)/4_cts.log,RESULTS=$(TILE_DIR) CTS_ARGS='$(TREE_OPTIONS)' HOLD_MARGIN=$(HOLD_MARGIN))
TILE_ROUTE = $(call layout,flow/tile_route.tcl,$(TILE_LOGS)/5_route.log,RESULTS=$(TILE_DIR) HOLD_MARGIN=$(HOLD_MARGIN) \
  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_SETUP_GATE=$(ROUTE_SETUP_GATE))
TILE_ECO = $(call layout,flow/tile_eco.tcl,$(TILE_LOGS)/5_3_eco.log,RESULTS=$(TILE_DIR) HOLD_MARGIN=$(HOLD_MARGIN))
TILE_FINISH = $(call layout,flow/tile_finish.tcl,$(TILE_LOGS)/6_finish.log,RESULTS=$(TILE_DIR) SOURCE=$(TILE_ROUTED))
TILE_STREAM = $(call stream_layout,$(TILE_DIR)/6_final.odb,$(TILE_DIR)/6_final.gds,$(TILE_LOGS)/6_stream.log)
TILE_FINAL_EQUIVALENCE = $(call prove_equal,gemm_tile,$(TILE_DIR)/6_final.v,$(SYNTH_DIR)/gemm_tile_stages,$(TILE_DIR)/final_equivalence,scan_en_in)
TILE_FINAL_CHECKS = $(call layout,flow/tile_checks.tcl,$(TILE_LOGS)/final_checks.log,RESULTS=$(TILE_DIR) CHECK_DB=$(TILE_DIR)/6_final.odb)
TILE_EQUIVALENCE = $(call prove_equal,gemm_tile,$(TILE_DIR)/3_place.v,$(SYNTH_DIR)/gemm_tile_stages,$(TILE_DIR)/equivalence,scan_en_in)
TILE_VIEWS = $(foreach corner,slow typical fast,$(call layout,flow/tile_abstract.tcl,$(TILE_LOGS)/abstract_$(corner).log,RESULTS=$(TILE_DIR) SOURCE=$(TILE_VIEW_SOURCE) CORNER=$(corner)) &&) true
TILE_IMAGE = DEF=$(TILE_DIR)/3_place.def IMAGE=doc/images/gemm_tile_placed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/tile_image.tcl > $(TILE_LOGS)/image.log 2>&1
TILE_ROUTED_IMAGE = DEF=$(TILE_DIR)/6_final.def IMAGE=doc/images/gemm_tile_routed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/tile_image.tcl > $(TILE_LOGS)/routed_image.log 2>&1

# settings of the later stages
# hold is repaired to 10 ps over its need, since flat timing of the top can read hold inside a block
# a few ps worse than the block alone
HOLD_MARGIN := 10
ROUTE_ADJUSTMENT := 0.25
ROUTE_SETUP_GATE := 20
TILE_ROUTED := 5_3_eco

# the views for the top come from the finished tile once it exists, else from the placed tile
TILE_VIEW_SOURCE = $(if $(wildcard $(TILE_DIR)/6_final.odb),6_final,3_place)

# content stamps
# a stage runs again when the hash of its inputs and its command changes, never on dates alone; the
# stamp is rewritten only then, and each stage depends on its stamp
define content_stamp
$(file >$@.command,$(1))
@hash=$$(sha256sum $(filter-out FORCE,$^) $@.command | sha256sum | cut -c1-64); \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi
endef
$(shell mkdir -p $(SYNTH_DIR)/stamps $(TILE_DIR)/stamps)

$(SYNTH_DIR)/stamps/gemm: $(RTL) tools/synth.tcl $(FLOW_COMMON) constraints/gemm_func.sdc $(TILE_DIR)/gemm_tile_slow.lib FORCE
	$(call content_stamp,$(TOP_SYNTH))

$(SYNTH_DIR)/stamps/gemm_tile: $(RTL) tools/synth.tcl $(FLOW_COMMON) constraints/gemm_tile_func.sdc FORCE
	$(call content_stamp,$(TILE_SYNTH))

$(TILE_DIR)/stamps/2_1_floorplan: $(SYNTH_DIR)/gemm_tile.v flow/tile_floorplan.tcl flow/tile_pdn.tcl $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_FLOORPLAN))

$(TILE_DIR)/stamps/2_2_scan: $(TILE_DIR)/2_1_floorplan.odb flow/tile_scan.tcl $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_SCAN))

$(TILE_DIR)/stamps/3_place: $(TILE_DIR)/2_2_scan.odb flow/tile_place.tcl $(SPARE_SCRIPTS) $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_PLACE))

$(TILE_DIR)/stamps/checks: $(TILE_DIR)/3_place.odb $(TILE_DIR)/2_1_floorplan.odb flow/tile_checks.tcl flow/spare_cells.tcl \
  $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_CHECKS))

$(TILE_DIR)/stamps/equivalence: $(TILE_DIR)/3_place.v $(SYNTH_DIR)/gemm_tile.v $(RTL) tools/drop_ports.tcl tools/equivalence.yaml FORCE
	$(call content_stamp,$(TILE_EQUIVALENCE))

$(TILE_DIR)/stamps/4_cts: $(TILE_DIR)/3_place.odb flow/tile_cts.tcl $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_CTS))

$(TILE_DIR)/stamps/5_route: $(TILE_DIR)/4_cts.odb flow/tile_route.tcl $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_ROUTE))

$(TILE_DIR)/stamps/5_3_eco: $(TILE_DIR)/5_2_route.odb flow/tile_eco.tcl $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_ECO))

$(TILE_DIR)/stamps/6_finish: $(TILE_DIR)/$(TILE_ROUTED).odb flow/tile_finish.tcl $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_FINISH))

$(TILE_DIR)/stamps/6_stream: $(TILE_DIR)/6_final.odb tools/stream.tcl flow/common.tcl FORCE
	$(call content_stamp,$(TILE_STREAM))

$(TILE_DIR)/stamps/final_checks: $(TILE_DIR)/6_final.odb $(TILE_DIR)/2_1_floorplan.odb flow/tile_checks.tcl flow/spare_cells.tcl \
  $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_FINAL_CHECKS))

$(TILE_DIR)/stamps/final_equivalence: $(TILE_DIR)/6_final.v $(SYNTH_DIR)/gemm_tile.v $(RTL) tools/drop_ports.tcl tools/equivalence.yaml FORCE
	$(call content_stamp,$(TILE_FINAL_EQUIVALENCE))

$(TILE_DIR)/stamps/abstract: $(TILE_DIR)/$(TILE_VIEW_SOURCE).odb $(wildcard $(TILE_DIR)/$(TILE_VIEW_SOURCE).spef) flow/tile_abstract.tcl \
  $(FLOW_COMMON) constraints/gemm_tile_func.sdc FORCE
	$(call content_stamp,$(TILE_VIEWS))

$(TILE_DIR)/stamps/image: $(TILE_DIR)/3_place.def flow/tile_image.tcl FORCE
	$(call content_stamp,$(TILE_IMAGE))

$(TILE_DIR)/stamps/routed_image: $(TILE_DIR)/6_final.def flow/tile_image.tcl FORCE
	$(call content_stamp,$(TILE_ROUTED_IMAGE))

# stages
$(SYNTH_DIR)/gemm_tile.v: $(SYNTH_DIR)/stamps/gemm_tile
	$(TILE_SYNTH)

# the top takes the tile as a black box, timed by the view of the placed tile
$(SYNTH_DIR)/gemm.v: $(SYNTH_DIR)/stamps/gemm
	$(TOP_SYNTH)

$(TILE_DIR)/2_1_floorplan.odb: $(TILE_DIR)/stamps/2_1_floorplan
	$(TILE_FLOORPLAN)

$(TILE_DIR)/2_2_scan.odb: $(TILE_DIR)/stamps/2_2_scan
	$(TILE_SCAN)

$(TILE_DIR)/3_place.odb $(TILE_DIR)/3_place.def $(TILE_DIR)/3_place.v &: $(TILE_DIR)/stamps/3_place
	$(TILE_PLACE)

$(TILE_DIR)/checks.passed: $(TILE_DIR)/stamps/checks
	$(TILE_CHECKS)
	touch $@

$(TILE_DIR)/equivalence.passed: $(TILE_DIR)/stamps/equivalence
	$(TILE_EQUIVALENCE)
	touch $@

$(TILE_DIR)/4_cts.odb $(TILE_DIR)/4_cts.def &: $(TILE_DIR)/stamps/4_cts
	$(TILE_CTS)

$(TILE_DIR)/5_1_global_route.odb $(TILE_DIR)/5_2_route.odb $(TILE_DIR)/5_2_route.def $(TILE_DIR)/5_2_route.spef &: $(TILE_DIR)/stamps/5_route
	$(TILE_ROUTE)

$(TILE_DIR)/5_3_eco.odb $(TILE_DIR)/5_3_eco.def &: $(TILE_DIR)/stamps/5_3_eco
	$(TILE_ECO)

$(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef &: $(TILE_DIR)/stamps/6_finish
	$(TILE_FINISH)

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/stamps/6_stream
	$(TILE_STREAM)

$(TILE_DIR)/final_checks.passed: $(TILE_DIR)/stamps/final_checks
	$(TILE_FINAL_CHECKS)
	touch $@

$(TILE_DIR)/final_equivalence.passed: $(TILE_DIR)/stamps/final_equivalence
	$(TILE_FINAL_EQUIVALENCE)
	touch $@

# views for the top
$(TILE_DIR)/gemm_tile.lef $(TILE_DIR)/gemm_tile_slow.lib $(TILE_DIR)/gemm_tile_typical.lib $(TILE_DIR)/gemm_tile_fast.lib &: $(TILE_DIR)/stamps/abstract
	$(TILE_VIEWS)

doc/images/gemm_tile_placed.png: $(TILE_DIR)/stamps/image
	$(TILE_IMAGE)

doc/images/gemm_tile_routed.png: $(TILE_DIR)/stamps/routed_image
	$(TILE_ROUTED_IMAGE)

.PHONY: tile-synth tile-floorplan tile-scan tile-checks tile-equivalence tile-image tile-abstract \
  tile-cts tile-route tile-final tile-final-checks
tile-synth: $(SYNTH_DIR)/gemm_tile.v
tile-floorplan: $(TILE_DIR)/2_1_floorplan.odb
tile-scan: $(TILE_DIR)/2_2_scan.odb
tile-checks: $(TILE_DIR)/checks.passed
tile-equivalence: $(TILE_DIR)/equivalence.passed
tile-image: doc/images/gemm_tile_placed.png
tile-abstract: $(TILE_DIR)/gemm_tile.lef $(TILE_DIR)/gemm_tile_slow.lib
tile-cts: $(TILE_DIR)/4_cts.odb
tile-route: $(TILE_DIR)/5_3_eco.def

# the views are made again by a second make, which then finds the finished tile as their source
tile-final: $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.gds $(TILE_DIR)/final_equivalence.passed doc/images/gemm_tile_routed.png
	$(MAKE) --no-print-directory tile-abstract

# the floorplan and scan checks again, on the finished tile
tile-final-checks: $(TILE_DIR)/final_checks.passed
