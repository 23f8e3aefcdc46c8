TOP_BUILD := build/gemm
TOP_THREADS := 4
TOP_NETLIST ?= build/synth/gemm.v
TILE_LEF ?= build/gemm_tile/gemm_tile.lef
TILE_LIB ?= build/gemm_tile/gemm_tile_slow.lib
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# the layout tool, set in tools/tools.mk; the open one by default
PNR ?= openroad
IMAGE_TOOL ?= openroad

top_settings = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TOP_NETLIST) TILE_LEF=$(TILE_LEF) \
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
TOP_PLACE_INPUTS := flow/top_place.tcl flow/common.tcl flow/top_liberty.tcl constraints/gemm_func.sdc \
  /opt/signoff/sdc.tcl $(TILE_LIB) $(TOP_BUILD)/2_scan.odb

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
