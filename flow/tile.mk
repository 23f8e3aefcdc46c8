TILE_DIR := build/gemm_tile
SYNTH_DIR := build/synth
TILE_LOGS := $(TILE_DIR)/logs
TILE_SDC := constraints/gemm_tile_func.sdc constraints/gemm_tile_shift.sdc
FLOW_COMMON := flow/common.tcl /opt/signoff/sdc.tcl
CLEAN_DIRS += $(SYNTH_DIR) $(TILE_DIR)

# stage commands
TILE_SYNTH = $(call synthesize,gemm_tile,constraints/gemm_tile_func.sdc,$(SYNTH_DIR))
TOP_SYNTH = $(call synthesize,gemm,constraints/gemm_func.sdc,$(SYNTH_DIR),gemm_tile)
TILE_FLOORPLAN = $(call layout,flow/tile_floorplan.tcl,$(TILE_LOGS)/2_1_floorplan.log,NETLIST=$(SYNTH_DIR)/gemm_tile.v RESULTS=$(TILE_DIR))
TILE_SCAN = $(call layout,flow/tile_scan.tcl,$(TILE_LOGS)/2_2_scan.log,RESULTS=$(TILE_DIR))
TILE_PLACE = $(call layout,flow/tile_place.tcl,$(TILE_LOGS)/3_place.log,RESULTS=$(TILE_DIR))
TILE_CHECKS = $(call layout,flow/tile_checks.tcl,$(TILE_LOGS)/checks.log,RESULTS=$(TILE_DIR))
TILE_EQUIVALENCE = $(call prove_equal,gemm_tile,$(TILE_DIR)/3_place.v,$(SYNTH_DIR)/gemm_tile_stages,$(TILE_DIR)/equivalence,scan_en_in)
TILE_VIEWS = $(foreach corner,slow typical fast,$(call layout,flow/tile_abstract.tcl,$(TILE_LOGS)/abstract_$(corner).log,RESULTS=$(TILE_DIR) SOURCE=3_place CORNER=$(corner)) &&) true
TILE_IMAGE = DEF=$(TILE_DIR)/3_place.def IMAGE=doc/images/gemm_tile_placed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/tile_image.tcl > $(TILE_LOGS)/image.log 2>&1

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

$(TILE_DIR)/stamps/3_place: $(TILE_DIR)/2_2_scan.odb flow/tile_place.tcl $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_PLACE))

$(TILE_DIR)/stamps/checks: $(TILE_DIR)/3_place.odb $(TILE_DIR)/2_1_floorplan.odb flow/tile_checks.tcl $(FLOW_COMMON) $(TILE_SDC) FORCE
	$(call content_stamp,$(TILE_CHECKS))

$(TILE_DIR)/stamps/equivalence: $(TILE_DIR)/3_place.v $(SYNTH_DIR)/gemm_tile.v $(RTL) tools/drop_ports.tcl tools/equivalence.yaml FORCE
	$(call content_stamp,$(TILE_EQUIVALENCE))

$(TILE_DIR)/stamps/abstract: $(TILE_DIR)/3_place.odb flow/tile_abstract.tcl $(FLOW_COMMON) constraints/gemm_tile_func.sdc FORCE
	$(call content_stamp,$(TILE_VIEWS))

$(TILE_DIR)/stamps/image: $(TILE_DIR)/3_place.def flow/tile_image.tcl FORCE
	$(call content_stamp,$(TILE_IMAGE))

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

# views of the placed tile for the top, until the routed tile gives its own
$(TILE_DIR)/gemm_tile.lef $(TILE_DIR)/gemm_tile_slow.lib $(TILE_DIR)/gemm_tile_typical.lib $(TILE_DIR)/gemm_tile_fast.lib &: $(TILE_DIR)/stamps/abstract
	$(TILE_VIEWS)

doc/images/gemm_tile_placed.png: $(TILE_DIR)/stamps/image
	$(TILE_IMAGE)

.PHONY: tile-synth tile-floorplan tile-scan tile-checks tile-equivalence tile-image tile-abstract
tile-synth: $(SYNTH_DIR)/gemm_tile.v
tile-floorplan: $(TILE_DIR)/2_1_floorplan.odb
tile-scan: $(TILE_DIR)/2_2_scan.odb
tile-checks: $(TILE_DIR)/checks.passed
tile-equivalence: $(TILE_DIR)/equivalence.passed
tile-image: doc/images/gemm_tile_placed.png
tile-abstract: $(TILE_DIR)/gemm_tile.lef $(TILE_DIR)/gemm_tile_slow.lib
