TOP_BUILD := build/gemm
TOP_THREADS := 4
TOP_ARRANGEMENT ?= B
TOP_NETLIST ?= build/synth/gemm.v
TILE_LEF ?= build/gemm_tile/gemm_tile.lef
TILE_LIB ?= build/gemm_tile/gemm_tile_slow.lib
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# the layout tool, set in tools/tools.mk; the open one by default
PNR ?= openroad
IMAGE_TOOL ?= openroad

top_settings = TOP_ARRANGEMENT=$(TOP_ARRANGEMENT) PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TOP_NETLIST) TILE_LEF=$(TILE_LEF) \
  TILE_LIB=$(TILE_LIB) TOP_BUILD=$(TOP_BUILD)
top_run = $(top_settings) $(PNR) -no_splash -threads $(TOP_THREADS) -exit -log $(TOP_BUILD)/$(1).log $(2) \
  > $(TOP_BUILD)/$(1).out 2>&1 || { tail -n 20 $(TOP_BUILD)/$(1).out; exit 1; }

# content stamps
# A stamp holds the hash of a stage's scripts, settings and input database, and is rewritten only when
# that hash changes, so a stage reruns on a change of content and never on a date alone.
top_stamp = mkdir -p $(TOP_BUILD) && { echo '$(top_settings)'; cat $(2); } | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

TOP_FLOORPLAN_INPUTS := flow/top_floorplan.tcl flow/common.tcl flow/top_lef.tcl flow/top_liberty.tcl \
  flow/top_pins.tcl flow/top_blockages.tcl flow/top_pdn.tcl constraints/gemm_func.sdc /opt/signoff/sdc.tcl \
  $(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB)
TOP_SCAN_INPUTS := flow/top_scan.tcl $(TOP_BUILD)/1_floorplan.odb
TOP_PLACE_INPUTS := flow/top_place.tcl flow/spares.tcl flow/spare_cells.tcl flow/common.tcl flow/top_liberty.tcl \
  constraints/gemm_func.sdc /opt/signoff/sdc.tcl $(TILE_LIB) $(dir $(TILE_LEF))scan_chains.txt $(TOP_BUILD)/2_scan.odb

.PHONY: top-floorplan top-scan top-place top-checks top-image top-stamps

top-stamps:

$(TOP_BUILD)/1_floorplan.stamp: top-stamps $(TOP_FLOORPLAN_INPUTS)
	@$(call top_stamp,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.stamp
	$(call top_run,1_floorplan,flow/top_floorplan.tcl)

$(TOP_BUILD)/2_scan.stamp: top-stamps $(TOP_SCAN_INPUTS)
	@$(call top_stamp,$@,$(TOP_SCAN_INPUTS))

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_scan.stamp
	$(call top_run,2_scan,flow/top_scan.tcl)

$(TOP_BUILD)/3_place.stamp: top-stamps $(TOP_PLACE_INPUTS)
	@$(call top_stamp,$@,$(TOP_PLACE_INPUTS))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.stamp
	$(call top_run,3_place,flow/top_place.tcl)

top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-scan: $(TOP_BUILD)/2_scan.odb
top-place: $(TOP_BUILD)/3_place.odb

top-checks: $(TOP_BUILD)/3_place.odb
	$(top_settings) TOP_DEF=$(TOP_BUILD)/3_place.def $(PNR) -no_splash -threads $(TOP_THREADS) -exit \
	  flow/top_checks.tcl

top-image: $(TOP_BUILD)/3_place.odb
	mkdir -p doc/images
	$(top_settings) QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_splash -threads $(TOP_THREADS) -exit \
	  flow/top_image.tcl > $(TOP_BUILD)/image.out 2>&1

# clock tree, routing and finish
TILE_FAST_LIB ?= build/gemm_tile/gemm_tile_fast.lib
TILE_GDS ?= build/gemm_tile/6_final.gds
TOP_HOLD_MARGIN := 10
TOP_ROUTE_ADJUSTMENT := 0.1
TOP_ROUTE_SETUP_GATE := 20
TOP_MEMORY_LEAD := 61

top_late_settings = $(top_settings) TILE_FAST_LIB=$(TILE_FAST_LIB) TILE_GDS=$(TILE_GDS) CTS_ARGS='$(TREE_OPTIONS)' \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) ROUTE_SETUP_GATE=$(TOP_ROUTE_SETUP_GATE) \
  MEMORY_LEAD=$(TOP_MEMORY_LEAD)
top_late_run = $(top_late_settings) $(PNR) -no_splash -threads $(TOP_THREADS) -exit -log $(TOP_BUILD)/$(1).log $(2) \
  > $(TOP_BUILD)/$(1).out 2>&1 || { tail -n 20 $(TOP_BUILD)/$(1).out; exit 1; }
top_late_stamp = mkdir -p $(TOP_BUILD) && { echo '$(top_late_settings)'; cat $(2); } | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

TOP_LATE_COMMON := flow/common.tcl constraints/gemm_func.sdc /opt/signoff/sdc.tcl $(TILE_LIB) $(TILE_FAST_LIB)
TOP_CTS_INPUTS := flow/top_cts.tcl flow/top_clocks.tcl $(TOP_LATE_COMMON) $(dir $(TILE_LEF))scan_chains.txt $(TOP_BUILD)/3_place.odb
TOP_ROUTE_INPUTS := flow/top_route.tcl flow/top_seams.tcl $(TOP_LATE_COMMON) $(TOP_BUILD)/4_cts.odb
TOP_ECO_INPUTS := flow/top_eco.tcl flow/top_clocks.tcl $(dir $(TILE_LEF))scan_chains.txt flow/top_seams.tcl $(TOP_LATE_COMMON) $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef
TOP_FINISH_INPUTS := flow/top_finish.tcl $(TOP_LATE_COMMON) $(TOP_BUILD)/5_3_eco.odb
TOP_STREAM_INPUTS := tools/stream_top.tcl flow/common.tcl $(TOP_BUILD)/6_final.odb $(TILE_GDS)

.PHONY: top-cts top-route top-final top-routed-image

$(TOP_BUILD)/4_cts.stamp: top-stamps $(TOP_CTS_INPUTS)
	@$(call top_late_stamp,$@,$(TOP_CTS_INPUTS))

$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.def &: $(TOP_BUILD)/4_cts.stamp
	$(call top_late_run,4_cts,flow/top_cts.tcl)

$(TOP_BUILD)/5_route.stamp: top-stamps $(TOP_ROUTE_INPUTS)
	@$(call top_late_stamp,$@,$(TOP_ROUTE_INPUTS))

$(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.def $(TOP_BUILD)/5_2_route.spef &: $(TOP_BUILD)/5_route.stamp
	$(call top_late_run,5_route,flow/top_route.tcl)

$(TOP_BUILD)/5_3_eco.stamp: top-stamps $(TOP_ECO_INPUTS)
	@$(call top_late_stamp,$@,$(TOP_ECO_INPUTS))

$(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.def &: $(TOP_BUILD)/5_3_eco.stamp
	$(call top_late_run,5_3_eco,flow/top_eco.tcl)

$(TOP_BUILD)/6_finish.stamp: top-stamps $(TOP_FINISH_INPUTS)
	@$(call top_late_stamp,$@,$(TOP_FINISH_INPUTS))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef &: \
  $(TOP_BUILD)/6_finish.stamp
	$(call top_late_run,6_finish,flow/top_finish.tcl)

# the GDS holds the kit's cells of every flavour and the finished tile; the memories have no layout
$(TOP_BUILD)/6_stream.stamp: top-stamps $(TOP_STREAM_INPUTS)
	@$(call top_late_stamp,$@,$(TOP_STREAM_INPUTS))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_stream.stamp
	$(call top_late_run,6_stream,tools/stream_top.tcl)

# timing views of the finished top, one corner a session
TOP_VIEWS_INPUTS := flow/top_views.tcl $(TOP_LATE_COMMON) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef

$(TOP_BUILD)/views.stamp: top-stamps $(TOP_VIEWS_INPUTS)
	@$(call top_late_stamp,$@,$(TOP_VIEWS_INPUTS))

$(TOP_BUILD)/gemm_slow.lib $(TOP_BUILD)/gemm_typical.lib $(TOP_BUILD)/gemm_fast.lib &: $(TOP_BUILD)/views.stamp
	$(foreach corner,slow typical fast,CORNER=$(corner) $(call top_late_run,views_$(corner),flow/top_views.tcl) &&) true

# constraints of both modes for the hand-off, with the port budgets resolved on the finished layout
TOP_SDC_INPUTS := flow/top_sdc.tcl flow/top_liberty.tcl constraints/gemm_shift.sdc $(TOP_LATE_COMMON) \
  $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef

$(TOP_BUILD)/sdc.stamp: top-stamps $(TOP_SDC_INPUTS)
	@$(call top_late_stamp,$@,$(TOP_SDC_INPUTS))

$(TOP_BUILD)/gemm_func.sdc $(TOP_BUILD)/gemm_shift.sdc &: $(TOP_BUILD)/sdc.stamp
	$(foreach mode,func shift,MODE=$(mode) OUT=$(TOP_BUILD)/gemm_$(mode).sdc $(call top_late_run,sdc_$(mode),flow/top_sdc.tcl) &&) true

doc/images/gemm_routed.png: $(TOP_BUILD)/6_final.def flow/top_routed_image.tcl
	mkdir -p doc/images
	$(top_settings) TOP_DEF=$(TOP_BUILD)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_splash \
	  -threads $(TOP_THREADS) -exit flow/top_routed_image.tcl > $(TOP_BUILD)/routed_image.out 2>&1

top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/gemm_slow.lib doc/images/gemm_routed.png
top-routed-image: doc/images/gemm_routed.png
