ECO_BUILD := build/gemm_eco
ECO_START := build/gemm/6_final.odb
CLEAN_DIRS += $(ECO_BUILD)

eco_settings = PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
  TILE_GDS=$(TILE_GDS) START=$(ECO_START) ECO_BUILD=$(ECO_BUILD)
eco_run = $(eco_settings) $(PNR) -no_splash -threads $(TOP_THREADS) -exit -log $(ECO_BUILD)/$(1).log $(2) \
  > $(ECO_BUILD)/$(1).out 2>&1 || { tail -n 20 $(ECO_BUILD)/$(1).out; exit 1; }
eco_stamp = mkdir -p $(ECO_BUILD) && { echo '$(eco_settings)'; cat $(2); } | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# metal-only change of release 1.1's finished top
# one stage: the patch on spare gates, the changed nets routed in a session of their own with every
# other net held, their wires spliced into the patched layout, and the finished views
ECO_INPUTS := flow/eco_patch.tcl flow/eco_cut.py flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl flow/common.tcl \
  flow/spare_cells.tcl flow/top_lef.tcl constraints/gemm_func.sdc /opt/signoff/sdc.tcl $(ECO_START) $(TILE_LEF) \
  $(TILE_LIB) $(TILE_FAST_LIB) $(ECO_BUILD)/start.passed

.PHONY: eco-final eco-stamps

eco-stamps:

$(ECO_BUILD)/7_eco.stamp: eco-stamps $(ECO_INPUTS)
	@$(call eco_stamp,$@,$(ECO_INPUTS))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef \
  $(ECO_BUILD)/gemm.lef &: $(ECO_BUILD)/7_eco.stamp
	$(call eco_run,7_1_patch,flow/eco_patch.tcl)
	python3 flow/eco_cut.py $(ECO_BUILD)/7_1_patch.def $(ECO_BUILD)/cut_nets.txt $(ECO_BUILD)/7_1_cut.def
	$(call eco_run,7_2_route,flow/eco_route.tcl)
	python3 flow/eco_splice.py $(ECO_BUILD)/7_1_cut.def $(ECO_BUILD)/7_2_route.def $(ECO_BUILD)/changed_nets.txt \
	  $(ECO_BUILD)/7_3_splice.def
	$(call eco_run,7_4_finish,flow/eco_finish.tcl)

# the GDS holds the kit's cells and release 1.1's tile, as the start's does
ECO_STREAM_INPUTS := tools/stream_top.tcl flow/common.tcl $(ECO_BUILD)/6_final.odb $(TILE_GDS)

$(ECO_BUILD)/6_stream.stamp: eco-stamps $(ECO_STREAM_INPUTS)
	@$(call eco_stamp,$@,$(ECO_STREAM_INPUTS))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_stream.stamp
	TOP_BUILD=$(ECO_BUILD) $(call eco_run,6_stream,tools/stream_top.tcl)

eco-final: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds eco-images

# timing views and constraints of the changed top, one corner or mode a session, by the scripts of 1.1
eco_view_settings = $(top_late_settings) TOP_BUILD=$(ECO_BUILD)
ECO_VIEWS_INPUTS := flow/top_views.tcl flow/top_sdc.tcl flow/top_liberty.tcl constraints/gemm_shift.sdc $(TOP_LATE_COMMON) \
  $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef

$(ECO_BUILD)/views.stamp: eco-stamps $(ECO_VIEWS_INPUTS)
	@$(call eco_stamp,$@,$(ECO_VIEWS_INPUTS))

$(ECO_BUILD)/gemm_slow.lib $(ECO_BUILD)/gemm_typical.lib $(ECO_BUILD)/gemm_fast.lib $(ECO_BUILD)/gemm_func.sdc \
  $(ECO_BUILD)/gemm_shift.sdc &: $(ECO_BUILD)/views.stamp
	$(foreach corner,slow typical fast,$(eco_view_settings) CORNER=$(corner) $(PNR) -no_splash -threads $(TOP_THREADS) \
	  -exit -log $(ECO_BUILD)/views_$(corner).log flow/top_views.tcl > $(ECO_BUILD)/views_$(corner).out 2>&1 &&) true
	$(foreach mode,func shift,$(eco_view_settings) MODE=$(mode) OUT=$(ECO_BUILD)/gemm_$(mode).sdc $(PNR) -no_splash \
	  -threads $(TOP_THREADS) -exit -log $(ECO_BUILD)/sdc_$(mode).log flow/top_sdc.tcl > $(ECO_BUILD)/sdc_$(mode).out 2>&1 &&) true

# the project's checks on the changed top
# the chains are 1.1's, since no register moved
ECO_CHECK_LAYOUT := TOP_LAYOUT=$(ECO_BUILD)/6_final.def TOP_GATES=$(ECO_BUILD)/6_final.v \
  FLAT_TOP_NETLIST=$(ECO_BUILD)/6_final.v FLAT_TOP_SPEF=$(ECO_BUILD)/6_final.spef CHECKS_DIR=build/checks_eco

.PHONY: eco-checks
eco-checks: eco-final
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory checks $(ECO_CHECK_LAYOUT)

# pictures: the whole changed top, and its changed region with the new wiring in red
doc/images/gemm_eco_routed.png: $(ECO_BUILD)/6_final.def flow/top_routed_image.tcl
	mkdir -p doc/images
	$(top_settings) TOP_DEF=$(ECO_BUILD)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_splash \
	  -threads $(TOP_THREADS) -exit flow/top_routed_image.tcl > $(ECO_BUILD)/routed_image.out 2>&1

doc/images/gemm_eco_region.png: $(ECO_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds flow/eco_image.py
	mkdir -p doc/images
	$(PYTHON_EXE) flow/eco_image.py $(TOP_BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds $$(cat $(ECO_BUILD)/region.txt) $@

.PHONY: eco-images
eco-images: doc/images/gemm_eco_routed.png doc/images/gemm_eco_region.png

# kit deck on the clip of the changed windows that no sign-off DRC draw reached, against 1.1's clip
ECO_WINDOW_CLIP := 148.225,87.521,160.173,109.193

.PHONY: eco-window-drc
eco-window-drc: $(TOP_BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds flow/checks/window_drc.py
	$(PYTHON_EXE) flow/checks/window_drc.py $(TOP_BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds $(ECO_WINDOW_CLIP) \
	  $(ECO_BUILD)/window_drc
