# 1.2 GHz grade: both levels, laid out by the released stage scripts in a copy of the flow
# The copy takes the grade's constraints under the released names, allows SLVT, and holds the grade's
# own scripts in place of released ones, so no file that releases 1.1 and 1.2 read is changed.
GRADE_TILE := build/gemm_tile_1200
GRADE_TOP := build/gemm_1200
GRADE_FLOW := $(GRADE_TOP)/flow
GRADE_TILE_NETLIST := build/synth/gemm_tile.v
GRADE_TOP_NETLIST ?= $(GRADE_TOP)/synth/gemm.v
GRADE_PIN_ORDER := grade/gemm_1.2_pin_order.csv
GRADE_SCRIPTS := $(sort $(wildcard flow/grade/*.tcl))
CLEAN_DIRS += $(GRADE_TILE) $(GRADE_TOP)

# flow copy
GRADE_FLOW_SCRIPTS := flow/common.tcl flow/spares.tcl flow/spare_cells.tcl $(sort $(wildcard flow/tile_*.tcl flow/top_*.tcl)) \
  tools/stream.tcl tools/stream_top.tcl
GRADE_FLOW_INPUTS := $(GRADE_FLOW_SCRIPTS) constraints/gemm_tile_1200_func.sdc constraints/gemm_tile_shift.sdc \
  constraints/gemm_1200_func.sdc constraints/gemm_1200_shift.sdc /opt/signoff/sdc.tcl $(GRADE_SCRIPTS)

$(GRADE_FLOW)/stamp: FORCE
	@mkdir -p $(GRADE_FLOW)
	@sha256sum $(GRADE_FLOW_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_FLOW)/ready: $(GRADE_FLOW)/stamp
	rm -rf $(GRADE_FLOW)/flow $(GRADE_FLOW)/tools $(GRADE_FLOW)/constraints $@
	mkdir -p $(GRADE_FLOW)/flow $(GRADE_FLOW)/tools $(GRADE_FLOW)/constraints
	cp $(filter flow/%,$(GRADE_FLOW_SCRIPTS)) $(GRADE_FLOW)/flow/
	cp $(filter tools/%,$(GRADE_FLOW_SCRIPTS)) $(GRADE_FLOW)/tools/
	cp constraints/gemm_tile_1200_func.sdc $(GRADE_FLOW)/constraints/gemm_tile_func.sdc
	cp constraints/gemm_tile_shift.sdc $(GRADE_FLOW)/constraints/gemm_tile_shift.sdc
	cp constraints/gemm_1200_func.sdc $(GRADE_FLOW)/constraints/gemm_func.sdc
	cp constraints/gemm_1200_shift.sdc $(GRADE_FLOW)/constraints/gemm_shift.sdc
	sed -i 's/^set flavours {R L}$$/set flavours {R L SL}/' $(GRADE_FLOW)/flow/common.tcl
	grep -qx 'set flavours {R L SL}' $(GRADE_FLOW)/flow/common.tcl
	$(if $(GRADE_SCRIPTS),cp $(GRADE_SCRIPTS) $(GRADE_FLOW)/flow/)
	touch $@

.PHONY: grade-flow
grade-flow: $(GRADE_FLOW)/ready

# $(call grade_stage,SCRIPT,LOG,SETTINGS,THREADS)
# every stage runs inside the copy, so the paths that it is given are absolute
define grade_stage
mkdir -p $(dir $(2)) && (cd $(GRADE_FLOW) && $(3) $(PNR) -no_init -no_splash -threads $(4) -exit $(1) > $(abspath $(2)) 2>&1) \
  || { grep -m 10 -i '^error\|\[ERROR' $(2); echo "see $(2)"; exit 1; }
endef

# $(call grade_stamp,INPUTS,COMMAND)
# a stage runs again when the hash of its inputs and its command changes, never on dates alone
define grade_stamp
$(file >$@.command,$(2))
@hash=$$(sha256sum $(1) $@.command | sha256sum | cut -c1-64); \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi
endef
$(shell mkdir -p $(GRADE_TILE)/stamps $(GRADE_TOP)/stamps)

# tile
# release 1.0's synthesized tile at 60% in release 1.0's outline, closed at 833 ps by placement, sizing,
# SLVT and the clock tree
grade_tile_settings = RESULTS=$(abspath $(GRADE_TILE)) HOLD_MARGIN=$(HOLD_MARGIN)
GRADE_TILE_FLOORPLAN = $(call grade_stage,flow/tile_floorplan.tcl,$(GRADE_TILE)/logs/2_1_floorplan.log,$(grade_tile_settings) NETLIST=$(abspath $(GRADE_TILE_NETLIST)),$(THREADS))
GRADE_TILE_SCAN = $(call grade_stage,flow/tile_scan.tcl,$(GRADE_TILE)/logs/2_2_scan.log,$(grade_tile_settings),$(THREADS))
GRADE_TILE_PLACE = $(call grade_stage,flow/tile_place.tcl,$(GRADE_TILE)/logs/3_place.log,$(grade_tile_settings),$(THREADS))
GRADE_TILE_CHECKS = $(call grade_stage,flow/tile_checks.tcl,$(GRADE_TILE)/logs/checks.log,$(grade_tile_settings),$(THREADS))
GRADE_TILE_CTS = $(call grade_stage,flow/tile_cts.tcl,$(GRADE_TILE)/logs/4_cts.log,$(grade_tile_settings) CTS_ARGS='$(TREE_OPTIONS)',$(THREADS))
GRADE_TILE_ROUTE = $(call grade_stage,flow/tile_route.tcl,$(GRADE_TILE)/logs/5_route.log,$(grade_tile_settings) \
  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_SETUP_GATE=$(GRADE_ROUTE_SETUP_GATE),$(THREADS))
GRADE_TILE_ECO = $(call grade_stage,flow/tile_eco.tcl,$(GRADE_TILE)/logs/5_3_eco.log,$(grade_tile_settings),$(THREADS))
GRADE_TILE_FINISH = $(call grade_stage,flow/tile_finish.tcl,$(GRADE_TILE)/logs/6_finish.log,$(grade_tile_settings) SOURCE=5_3_eco,$(THREADS))
GRADE_TILE_STREAM = $(call grade_stage,tools/stream.tcl,$(GRADE_TILE)/logs/6_stream.log,DATABASE=$(abspath $(GRADE_TILE))/6_final.odb \
  GDS=$(abspath $(GRADE_TILE))/6_final.gds,$(THREADS))
GRADE_TILE_FINAL_CHECKS = $(call grade_stage,flow/tile_checks.tcl,$(GRADE_TILE)/logs/final_checks.log,$(grade_tile_settings) \
  CHECK_DB=$(abspath $(GRADE_TILE))/6_final.odb,$(THREADS))
GRADE_TILE_VIEWS = $(foreach corner,slow typical fast,$(call grade_stage,flow/tile_abstract.tcl,$(GRADE_TILE)/logs/abstract_$(corner).log,\
  $(grade_tile_settings) SOURCE=6_final CORNER=$(corner),$(THREADS)) &&) true
GRADE_TILE_IMAGE = cd $(GRADE_FLOW) && DEF=$(abspath $(GRADE_TILE))/6_final.def IMAGE=$(abspath doc/images/gemm_tile_1200_routed.png) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/tile_image.tcl \
  > $(abspath $(GRADE_TILE))/logs/routed_image.log 2>&1

# the routed tile may miss setup by at most this much before its timing ECO
GRADE_ROUTE_SETUP_GATE := 20

$(GRADE_TILE)/stamps/2_1_floorplan: $(GRADE_FLOW)/ready $(GRADE_TILE_NETLIST) FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $(GRADE_TILE_NETLIST),$(GRADE_TILE_FLOORPLAN))

$(GRADE_TILE)/stamps/2_2_scan: $(GRADE_TILE)/2_1_floorplan.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $<,$(GRADE_TILE_SCAN))

$(GRADE_TILE)/stamps/3_place: $(GRADE_TILE)/2_2_scan.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $<,$(GRADE_TILE_PLACE))

$(GRADE_TILE)/stamps/checks: $(GRADE_TILE)/3_place.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $<,$(GRADE_TILE_CHECKS))

$(GRADE_TILE)/stamps/4_cts: $(GRADE_TILE)/3_place.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $<,$(GRADE_TILE_CTS))

$(GRADE_TILE)/stamps/5_route: $(GRADE_TILE)/4_cts.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $<,$(GRADE_TILE_ROUTE))

$(GRADE_TILE)/stamps/5_3_eco: $(GRADE_TILE)/5_2_route.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $<,$(GRADE_TILE_ECO))

$(GRADE_TILE)/stamps/6_finish: $(GRADE_TILE)/5_3_eco.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $<,$(GRADE_TILE_FINISH))

$(GRADE_TILE)/stamps/6_stream: $(GRADE_TILE)/6_final.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $<,$(GRADE_TILE_STREAM))

$(GRADE_TILE)/stamps/final_checks: $(GRADE_TILE)/6_final.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $<,$(GRADE_TILE_FINAL_CHECKS))

$(GRADE_TILE)/stamps/views: $(GRADE_TILE)/6_final.odb $(GRADE_TILE)/6_final.spef FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $^,$(GRADE_TILE_VIEWS))

$(GRADE_TILE)/2_1_floorplan.odb: $(GRADE_TILE)/stamps/2_1_floorplan
	$(GRADE_TILE_FLOORPLAN)

$(GRADE_TILE)/2_2_scan.odb: $(GRADE_TILE)/stamps/2_2_scan
	$(GRADE_TILE_SCAN)

$(GRADE_TILE)/3_place.odb $(GRADE_TILE)/3_place.def $(GRADE_TILE)/3_place.v &: $(GRADE_TILE)/stamps/3_place
	$(GRADE_TILE_PLACE)

$(GRADE_TILE)/checks.passed: $(GRADE_TILE)/stamps/checks
	$(GRADE_TILE_CHECKS)
	touch $@

$(GRADE_TILE)/4_cts.odb: $(GRADE_TILE)/stamps/4_cts
	$(GRADE_TILE_CTS)

$(GRADE_TILE)/5_2_route.odb $(GRADE_TILE)/5_2_route.spef &: $(GRADE_TILE)/stamps/5_route
	$(GRADE_TILE_ROUTE)

$(GRADE_TILE)/5_3_eco.odb: $(GRADE_TILE)/stamps/5_3_eco
	$(GRADE_TILE_ECO)

$(GRADE_TILE)/6_final.odb $(GRADE_TILE)/6_final.def $(GRADE_TILE)/6_final.v $(GRADE_TILE)/6_final.spef &: $(GRADE_TILE)/stamps/6_finish
	$(GRADE_TILE_FINISH)

$(GRADE_TILE)/6_final.gds: $(GRADE_TILE)/stamps/6_stream
	$(GRADE_TILE_STREAM)

$(GRADE_TILE)/final_checks.passed: $(GRADE_TILE)/stamps/final_checks
	$(GRADE_TILE_FINAL_CHECKS)
	touch $@

$(GRADE_TILE)/gemm_tile.lef $(GRADE_TILE)/gemm_tile_slow.lib $(GRADE_TILE)/gemm_tile_typical.lib $(GRADE_TILE)/gemm_tile_fast.lib &: \
  $(GRADE_TILE)/stamps/views
	$(GRADE_TILE_VIEWS)

doc/images/gemm_tile_1200_routed.png: $(GRADE_TILE)/6_final.def flow/tile_image.tcl
	$(GRADE_TILE_IMAGE)

.PHONY: grade-tile-place grade-tile-checks grade-tile-route grade-tile-final grade-tile-final-checks
grade-tile-place: $(GRADE_TILE)/3_place.def
grade-tile-checks: $(GRADE_TILE)/checks.passed
grade-tile-route: $(GRADE_TILE)/5_3_eco.odb
grade-tile-final: $(GRADE_TILE)/6_final.def $(GRADE_TILE)/6_final.gds $(GRADE_TILE)/gemm_tile_slow.lib \
  doc/images/gemm_tile_1200_routed.png
grade-tile-final-checks: $(GRADE_TILE)/final_checks.passed

# top
# release 1.2's arrangement, outline and M7 bands, with every pin placed from release 1.2's pin order
GRADE_MEMORY_LEAD := $(TOP_MEMORY_LEAD)
grade_top_settings = TOP_ARRANGEMENT=B PLATFORM_DIR=$(PLATFORM_DIR) TOP_BUILD=$(abspath $(GRADE_TOP)) \
  TOP_NETLIST=$(abspath $(GRADE_TOP_NETLIST)) TILE_LEF=$(abspath $(GRADE_TILE))/gemm_tile.lef \
  TILE_LIB=$(abspath $(GRADE_TILE))/gemm_tile_slow.lib TILE_FAST_LIB=$(abspath $(GRADE_TILE))/gemm_tile_fast.lib \
  TILE_GDS=$(abspath $(GRADE_TILE))/6_final.gds PIN_ORDER=$(abspath $(GRADE_PIN_ORDER)) CTS_ARGS='$(TREE_OPTIONS)' \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) ROUTE_SETUP_GATE=$(TOP_ROUTE_SETUP_GATE) \
  MEMORY_LEAD=$(GRADE_MEMORY_LEAD)
grade_top = $(call grade_stage,$(1),$(GRADE_TOP)/logs/$(2).log,$(grade_top_settings) $(3),$(TOP_THREADS))
GRADE_TILE_VIEWS_FILES := $(GRADE_TILE)/gemm_tile.lef $(GRADE_TILE)/gemm_tile_slow.lib $(GRADE_TILE)/gemm_tile_fast.lib \
  $(GRADE_TILE)/scan_chains.txt

$(GRADE_TOP)/stamps/1_floorplan: $(GRADE_FLOW)/ready $(GRADE_TOP_NETLIST) $(GRADE_TILE_VIEWS_FILES) $(GRADE_PIN_ORDER) FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $(GRADE_TOP_NETLIST) $(GRADE_TILE_VIEWS_FILES) $(GRADE_PIN_ORDER),$(call grade_top,flow/top_floorplan.tcl,1_floorplan))

$(GRADE_TOP)/stamps/2_scan: $(GRADE_TOP)/1_floorplan.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $<,$(call grade_top,flow/top_scan.tcl,2_scan))

$(GRADE_TOP)/stamps/3_place: $(GRADE_TOP)/2_scan.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $< $(GRADE_TILE_VIEWS_FILES),$(call grade_top,flow/top_place.tcl,3_place))

$(GRADE_TOP)/stamps/4_cts: $(GRADE_TOP)/3_place.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $< $(GRADE_TILE_VIEWS_FILES),$(call grade_top,flow/top_cts.tcl,4_cts))

$(GRADE_TOP)/stamps/5_route: $(GRADE_TOP)/4_cts.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $< $(GRADE_TILE_VIEWS_FILES),$(call grade_top,flow/top_route.tcl,5_route))

$(GRADE_TOP)/stamps/5_3_eco: $(GRADE_TOP)/5_2_route.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $< $(GRADE_TILE_VIEWS_FILES),$(call grade_top,flow/top_eco.tcl,5_3_eco))

$(GRADE_TOP)/stamps/6_finish: $(GRADE_TOP)/5_3_eco.odb FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $< $(GRADE_TILE_VIEWS_FILES),$(call grade_top,flow/top_finish.tcl,6_finish))

$(GRADE_TOP)/stamps/6_stream: $(GRADE_TOP)/6_final.odb $(GRADE_TILE)/6_final.gds FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $^,$(call grade_top,tools/stream_top.tcl,6_stream))

$(GRADE_TOP)/stamps/views: $(GRADE_TOP)/6_final.odb $(GRADE_TOP)/6_final.spef FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $^ $(GRADE_TILE_VIEWS_FILES),$(foreach corner,slow typical fast,$(call grade_top,flow/top_views.tcl,views_$(corner),CORNER=$(corner)) &&) true)

$(GRADE_TOP)/stamps/sdc: $(GRADE_TOP)/6_final.odb $(GRADE_TOP)/6_final.spef FORCE
	$(call grade_stamp,$(GRADE_FLOW)/stamp $^ $(GRADE_TILE_VIEWS_FILES),$(foreach mode,func shift,$(call grade_top,flow/top_sdc.tcl,sdc_$(mode),MODE=$(mode) OUT=$(abspath $(GRADE_TOP))/gemm_$(mode).sdc) &&) true)

$(GRADE_TOP)/1_floorplan.odb: $(GRADE_TOP)/stamps/1_floorplan
	$(call grade_top,flow/top_floorplan.tcl,1_floorplan)

$(GRADE_TOP)/2_scan.odb: $(GRADE_TOP)/stamps/2_scan
	$(call grade_top,flow/top_scan.tcl,2_scan)

$(GRADE_TOP)/3_place.odb $(GRADE_TOP)/3_place.def &: $(GRADE_TOP)/stamps/3_place
	$(call grade_top,flow/top_place.tcl,3_place)

$(GRADE_TOP)/4_cts.odb: $(GRADE_TOP)/stamps/4_cts
	$(call grade_top,flow/top_cts.tcl,4_cts)

$(GRADE_TOP)/5_2_route.odb $(GRADE_TOP)/5_2_route.spef &: $(GRADE_TOP)/stamps/5_route
	$(call grade_top,flow/top_route.tcl,5_route)

$(GRADE_TOP)/5_3_eco.odb: $(GRADE_TOP)/stamps/5_3_eco
	$(call grade_top,flow/top_eco.tcl,5_3_eco)

$(GRADE_TOP)/6_final.odb $(GRADE_TOP)/6_final.def $(GRADE_TOP)/6_final.v $(GRADE_TOP)/6_final.spef $(GRADE_TOP)/gemm.lef &: \
  $(GRADE_TOP)/stamps/6_finish
	$(call grade_top,flow/top_finish.tcl,6_finish)

$(GRADE_TOP)/6_final.gds: $(GRADE_TOP)/stamps/6_stream
	$(call grade_top,tools/stream_top.tcl,6_stream)

$(GRADE_TOP)/gemm_slow.lib $(GRADE_TOP)/gemm_typical.lib $(GRADE_TOP)/gemm_fast.lib &: $(GRADE_TOP)/stamps/views
	$(foreach corner,slow typical fast,$(call grade_top,flow/top_views.tcl,views_$(corner),CORNER=$(corner)) &&) true

$(GRADE_TOP)/gemm_func.sdc $(GRADE_TOP)/gemm_shift.sdc &: $(GRADE_TOP)/stamps/sdc
	$(foreach mode,func shift,$(call grade_top,flow/top_sdc.tcl,sdc_$(mode),MODE=$(mode) OUT=$(abspath $(GRADE_TOP))/gemm_$(mode).sdc) &&) true

doc/images/gemm_1200_routed.png: $(GRADE_TOP)/6_final.def flow/top_routed_image.tcl
	cd $(GRADE_FLOW) && $(grade_top_settings) TOP_DEF=$(abspath $(GRADE_TOP))/6_final.def IMAGE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_splash -threads $(TOP_THREADS) -exit flow/top_routed_image.tcl \
	  > $(abspath $(GRADE_TOP))/logs/routed_image.log 2>&1

.PHONY: grade-top-place grade-top-route grade-top-final grade-final
grade-top-place: $(GRADE_TOP)/3_place.def
grade-top-route: $(GRADE_TOP)/5_3_eco.odb
grade-top-final: $(GRADE_TOP)/6_final.def $(GRADE_TOP)/6_final.gds $(GRADE_TOP)/gemm_slow.lib $(GRADE_TOP)/gemm_func.sdc \
  doc/images/gemm_1200_routed.png
grade-final: grade-tile-final grade-top-final

# project checks on the grade's layouts
# the checks of releases 1.1 and 1.2 with the grade's views, then flat timing at the grade's period, the
# drop-in comparison with release 1.2's top and the top's own share of the power

GRADE_CHECK_LAYOUT = TILE_LAYOUT=$(GRADE_TILE)/6_final.def TOP_LAYOUT=$(GRADE_TOP)/6_final.def \
  TILE_GATES=$(GRADE_TILE)/6_final.v TOP_GATES=$(GRADE_TOP)/6_final.v CHECK_TILE_LEF=$(GRADE_TILE)/gemm_tile.lef \
  TILE_CHAINS=$(GRADE_TILE)/scan_chains.txt TOP_CHAINS=$(GRADE_TOP)/scan_chains.txt \
  FOUR_STATE_RTL='$(addprefix $(GRADE_TOP)/src/,$(RTL))' CHECKS_DIR=$(GRADE_CHECKS_DIR) \
  CHECKS='four_state slvt_share pin_offset scan_shift'

.PHONY: grade-checks
grade-checks:
	@mkdir -p $(GRADE_CHECKS_DIR) && rm -f $(GRADE_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory checks $(GRADE_CHECK_LAYOUT) || echo checks >> $(GRADE_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-flat_timing-1200 || echo flat_timing >> $(GRADE_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-dropin || echo dropin >> $(GRADE_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-power_share || echo power_share >> $(GRADE_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory grade-floorplan-checks || echo floorplan >> $(GRADE_CHECKS_DIR)/failed
	@if [ -s $(GRADE_CHECKS_DIR)/failed ]; then echo "grade-checks: failed in $$(cat $(GRADE_CHECKS_DIR)/failed | xargs)"; exit 1; fi
	@echo "grade-checks: PASS"

# hand-off views of the grade
# the same set as release 1.2's, in a folder of its own; the top's outline, pins, bands and supply shapes
# are release 1.2's, and its timing views and extraction are the grade's
GRADE_HANDOFF := build/handoff_1.3
CLEAN_DIRS += $(GRADE_HANDOFF)

.PHONY: handoff-1.3
handoff: handoff-1.3
handoff-1.3: grade-final
	rm -rf $(GRADE_HANDOFF) && mkdir -p $(GRADE_HANDOFF)
	cp $(GRADE_TOP)/6_final.gds $(GRADE_HANDOFF)/gemm.gds
	cp $(GRADE_TOP)/gemm.lef $(GRADE_HANDOFF)/gemm.lef
	cp $(GRADE_TOP)/6_final.v $(GRADE_HANDOFF)/gemm.v
	for corner in slow typical fast; do cp $(GRADE_TOP)/6_final.spef $(GRADE_HANDOFF)/gemm_$$corner.spef; done
	cp $(GRADE_TOP)/scan_chains.txt $(GRADE_HANDOFF)/gemm_scan_chains.txt
	cp $(GRADE_TOP)/gemm_func.sdc $(GRADE_TOP)/gemm_shift.sdc $(GRADE_HANDOFF)/
	cp $(GRADE_TOP)/gemm_slow.lib $(GRADE_TOP)/gemm_typical.lib $(GRADE_TOP)/gemm_fast.lib $(GRADE_HANDOFF)/
	cp $(GRADE_TILE)/gemm_tile.lef $(GRADE_TILE)/gemm_tile_slow.lib $(GRADE_TILE)/gemm_tile_typical.lib \
	  $(GRADE_TILE)/gemm_tile_fast.lib $(GRADE_HANDOFF)/
	cp $(GRADE_TILE)/6_final.v $(GRADE_HANDOFF)/gemm_tile.v
	for corner in slow typical fast; do cp $(GRADE_TILE)/6_final.spef $(GRADE_HANDOFF)/gemm_tile_$$corner.spef; done
	python3 flow/pin_order.py $(GRADE_TILE)/gemm_tile.lef $(GRADE_TILE)/6_final.def $(GRADE_HANDOFF)/gemm_tile_pin_order.csv
	python3 flow/pin_order.py $(GRADE_TOP)/gemm.lef $(GRADE_TOP)/6_final.def $(GRADE_HANDOFF)/gemm_pin_order.csv

# floorplan and scan checks of the grade's placed and finished levels
.PHONY: grade-floorplan-checks
grade-floorplan-checks: $(GRADE_TILE)/checks.passed $(GRADE_TILE)/final_checks.passed $(GRADE_TOP)/3_place.def
	cd $(GRADE_FLOW) && $(grade_top_settings) TOP_DEF=$(abspath $(GRADE_TOP))/3_place.def $(PNR) -no_splash \
	  -threads $(TOP_THREADS) -exit flow/top_checks.tcl
