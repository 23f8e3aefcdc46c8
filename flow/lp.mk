# release 1.4: both levels, laid out by the released stage scripts in a copy of the flow
# The copy takes release 1.2's constraints under their own names and holds release 1.4's changes to the
# stage scripts, so no file that releases 1.1 to 1.3 read is changed.
LP_TILE ?= build/gemm_tile_lp
LP_TOP ?= build/gemm_lp
LP_FLOW := $(LP_TOP)/flow
LP_TILE_NETLIST := build/synth/gemm_tile.v
LP_TOP_NETLIST ?= $(LP_TOP)/synth/gemm.v
LP_PIN_ORDER := grade/gemm_1.2_pin_order.csv
LP_SCRIPTS := flow/grade/top_pins.tcl $(sort $(wildcard flow/lp/*.tcl))
CLEAN_DIRS += $(LP_TILE) $(LP_TOP)

# clock tree of each level
# LVT buffers up to BUFx8 with a BUFx12f root; in the tile they take 1.3% of its power beside the price
# of power below, and at the top the released list gave no better skew split
LP_TILE_TREE_SIZES := 4 6f 8
LP_TILE_TREE_ROOT := BUFx12f_ASAP7_75t_L
LP_TOP_TREE_SIZES := 4 6f 8
LP_TOP_TREE_ROOT := BUFx12f_ASAP7_75t_L
LP_TOP_TREE_OPTIONS = $(TREE_OPTIONS)

# the top's tree evened out right after it is built, before the memory leads and tile feeds are set, to
# this skew (ps); empty leaves it as built
LP_TOP_TREE_REPAIR :=

# power recovery on the routed wires
# after the routed repair, cells on paths with slack are sized down and swapped to a higher threshold
# until this much setup slack is left (ps), and hold is repaired again; an empty percentage leaves it out
LP_RECOVER_POWER :=
LP_RECOVER_MARGIN := 15

# price of power in placement and repair, for each level
# percent of area that 1% of power is worth; from 1 on, placement lines registers up by their clock, and
# an empty value leaves the level's stages as released
LP_TILE_AREA_PER_POWER := 10
LP_TOP_AREA_PER_POWER := 3
LP_POWER_STAGES := place cts route eco

# layers of the scan inputs into tile column 0, from their west pins; empty leaves them to the router
LP_SCAN_INPUT_LAYERS := M5-M6

# lateness of the clocks of tile column 0 against the other tiles (ps), release 1.2's 8 ps for the scan
# inputs into them; at 0 those missed by up to 9.7 ps, since only the tile's scan inputs 0 and 2 keep 5 ps
# of hold at FF without a buffer. The tree stage aims the tile feeds with it on estimated wires, and the
# ECO stage aims them again on the routed wires (flow/lp/tile_feeds.tcl), the memory clocks after them.
LP_COLUMN0_OFFSET := 8.0

# hold at the fast corner (ps) that the tile's scan inputs keep when their hold buffers are trimmed after
# the routed repair; empty leaves them as repaired
LP_SCAN_HOLD_KEEP := 5

# threshold swaps in the tile after the routed repair: LVT cells with more setup slack than the first
# value (ps) take their RVT twins, and the worst slack keeps the second; an empty first value leaves them
LP_SWAP_SLACK := 60
LP_SWAP_KEEP := 15

upper = $(subst tile,TILE,$(subst top,TOP,$(1)))

# flow copy
LP_FLOW_SCRIPTS := flow/common.tcl flow/spares.tcl flow/spare_cells.tcl $(sort $(wildcard flow/tile_*.tcl flow/top_*.tcl)) \
  tools/stream.tcl tools/stream_top.tcl
LP_FLOW_INPUTS := $(LP_FLOW_SCRIPTS) constraints/gemm_tile_func.sdc constraints/gemm_tile_shift.sdc \
  constraints/gemm_func.sdc constraints/gemm_shift.sdc /opt/signoff/sdc.tcl $(LP_SCRIPTS)
LP_FLOW_SETTINGS = tree {$(LP_TILE_TREE_SIZES)} $(LP_TILE_TREE_ROOT) {$(LP_TOP_TREE_SIZES)} $(LP_TOP_TREE_ROOT) repair {$(LP_TOP_TREE_REPAIR)} recover {$(LP_RECOVER_POWER)} margin $(LP_RECOVER_MARGIN) power {$(LP_TILE_AREA_PER_POWER)} {$(LP_TOP_AREA_PER_POWER)} scan {$(LP_SCAN_INPUT_LAYERS)} hold {$(LP_SCAN_HOLD_KEEP)} column {$(LP_COLUMN0_OFFSET)} swap {$(LP_SWAP_SLACK)} {$(LP_SWAP_KEEP)}
LP_TREE_LINE := set tree_buffers [lmap size {4 8 12f 16f 24} { string cat BUFx$${size}_ASAP7_75t_L }]
LP_ROOT_LINE := clock_tree_synthesis -buf_list $$tree_buffers -root_buf BUFx24_ASAP7_75t_L {*}$$::env(CTS_ARGS)
LP_REPAIR_LINE := repair_timing -setup -hold -hold_margin $$::env(HOLD_MARGIN)

$(LP_FLOW)/stamp: FORCE
	@mkdir -p $(LP_FLOW)
	@{ sha256sum $(LP_FLOW_INPUTS); echo '$(LP_FLOW_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# each edit of a copied script is checked, so that a change of the released script stops make
$(LP_FLOW)/ready: $(LP_FLOW)/stamp
	rm -rf $(LP_FLOW)/flow $(LP_FLOW)/tools $(LP_FLOW)/constraints $@
	mkdir -p $(LP_FLOW)/flow $(LP_FLOW)/tools $(LP_FLOW)/constraints
	cp $(filter flow/%,$(LP_FLOW_SCRIPTS)) $(LP_FLOW)/flow/
	cp $(filter tools/%,$(LP_FLOW_SCRIPTS)) $(LP_FLOW)/tools/
	cp constraints/gemm_tile_func.sdc constraints/gemm_tile_shift.sdc constraints/gemm_func.sdc \
	  constraints/gemm_shift.sdc $(LP_FLOW)/constraints/
	cp $(LP_SCRIPTS) $(LP_FLOW)/flow/
	$(foreach level,tile top,grep -qxF '$(LP_TREE_LINE)' $(LP_FLOW)/flow/$(level)_cts.tcl && \
	  grep -qxF '$(LP_ROOT_LINE)' $(LP_FLOW)/flow/$(level)_cts.tcl && \
	  sed -i -e 's/^set tree_buffers \[lmap size {4 8 12f 16f 24}/set tree_buffers [lmap size {$(LP_$(call upper,$(level))_TREE_SIZES)}/' \
	    -e 's/-root_buf BUFx24_ASAP7_75t_L {/-root_buf $(LP_$(call upper,$(level))_TREE_ROOT) {/' $(LP_FLOW)/flow/$(level)_cts.tcl && \
	  grep -q '^set tree_buffers \[lmap size {$(LP_$(call upper,$(level))_TREE_SIZES)}' $(LP_FLOW)/flow/$(level)_cts.tcl;)
	$(if $(LP_RECOVER_POWER),for level in tile top; do \
	  test "$$(grep -cxF '$(LP_REPAIR_LINE)' $(LP_FLOW)/flow/$${level}_eco.tcl)" = 1 || exit 1; \
	  sed -i 's/^repair_timing -setup -hold -hold_margin \$$::env(HOLD_MARGIN)$$/&\nrepair_timing -recover_power $(LP_RECOVER_POWER) -setup_margin $(LP_RECOVER_MARGIN)\n&/' \
	    $(LP_FLOW)/flow/$${level}_eco.tcl; \
	  grep -qx 'repair_timing -recover_power $(LP_RECOVER_POWER) -setup_margin $(LP_RECOVER_MARGIN)' $(LP_FLOW)/flow/$${level}_eco.tcl || exit 1; \
	done)
	$(foreach level,tile top,$(if $(LP_$(call upper,$(level))_AREA_PER_POWER),for stage in $(LP_POWER_STAGES); do \
	  test "$$(grep -c '^read_db ' $(LP_FLOW)/flow/$(level)_$$stage.tcl)" = 1 || exit 1; \
	  sed -i '/^read_db /a set_opt_config -area_per_power $(LP_$(call upper,$(level))_AREA_PER_POWER)' \
	    $(LP_FLOW)/flow/$(level)_$$stage.tcl; \
	done;))
	$(if $(LP_SCAN_INPUT_LAYERS),grep -qx 'puts "seam nets kept unbuffered: $$seams"' $(LP_FLOW)/flow/top_place.tcl && \
	  sed -i 's|^puts "seam nets kept unbuffered: $$seams"$$|&\nset ::env(SCAN_INPUT_LAYERS) $(LP_SCAN_INPUT_LAYERS)\nsource flow/scan_input_layers.tcl|' \
	    $(LP_FLOW)/flow/top_place.tcl && grep -qx 'source flow/scan_input_layers.tcl' $(LP_FLOW)/flow/top_place.tcl)
	$(if $(LP_SCAN_HOLD_KEEP),test "$$(grep -cxF 'dict for {name net} $$changed {' $(LP_FLOW)/flow/tile_eco.tcl)" = 1 && \
	  sed -i 's|^dict for {name net} $$changed {$$|set ::env(SCAN_HOLD_KEEP) $(LP_SCAN_HOLD_KEEP)\nsource flow/scan_input_hold.tcl\n&|' \
	    $(LP_FLOW)/flow/tile_eco.tcl && grep -qx 'source flow/scan_input_hold.tcl' $(LP_FLOW)/flow/tile_eco.tcl)
	$(if $(LP_SWAP_SLACK),test "$$(grep -cxF 'dict for {name net} $$changed {' $(LP_FLOW)/flow/tile_eco.tcl)" = 1 && \
	  sed -i 's|^dict for {name net} $$changed {$$|set ::env(SWAP_SLACK) $(LP_SWAP_SLACK)\nset ::env(SWAP_KEEP) $(LP_SWAP_KEEP)\nsource flow/threshold_swap.tcl\n&|' \
	    $(LP_FLOW)/flow/tile_eco.tcl && grep -qx 'source flow/threshold_swap.tcl' $(LP_FLOW)/flow/tile_eco.tcl)
	$(if $(LP_TOP_TREE_REPAIR),grep -qxF '$(LP_ROOT_LINE)' flow/top_cts.tcl && \
	  sed -i 's/^clock_tree_synthesis -buf_list .*$$/&\nrepair_clock_tree -max_skew $(LP_TOP_TREE_REPAIR) -no_timing/' \
	    $(LP_FLOW)/flow/top_cts.tcl && grep -qx 'repair_clock_tree -max_skew $(LP_TOP_TREE_REPAIR) -no_timing' $(LP_FLOW)/flow/top_cts.tcl)
	grep -qx 'set column0_offset 8.0' $(LP_FLOW)/flow/top_cts.tcl
	sed -i 's/^set column0_offset 8.0$$/set column0_offset $(LP_COLUMN0_OFFSET)/' $(LP_FLOW)/flow/top_cts.tcl
	grep -qx 'set column0_offset $(LP_COLUMN0_OFFSET)' $(LP_FLOW)/flow/top_cts.tcl
	grep -qx 'set memory_lead 60.0' $(LP_FLOW)/flow/top_eco.tcl
	sed -i 's|^set memory_lead 60.0$$|&\nset ::env(COLUMN0_OFFSET) $(LP_COLUMN0_OFFSET)\nsource flow/tile_feeds.tcl|' $(LP_FLOW)/flow/top_eco.tcl
	grep -qx 'source flow/tile_feeds.tcl' $(LP_FLOW)/flow/top_eco.tcl
	grep -qx 'global_connect' $(LP_FLOW)/flow/top_scan.tcl
	sed -i 's|^global_connect$$|source flow/gate_test_enable.tcl\nglobal_connect|' $(LP_FLOW)/flow/top_scan.tcl
	grep -qx 'source flow/gate_test_enable.tcl' $(LP_FLOW)/flow/top_scan.tcl
	touch $@

.PHONY: lp-flow
lp-flow: $(LP_FLOW)/ready

# $(call lp_stage,SCRIPT,LOG,SETTINGS,THREADS)
# every stage runs inside the copy, so the paths that it is given are absolute
define lp_stage
mkdir -p $(dir $(2)) && (cd $(LP_FLOW) && $(3) $(PNR) -no_init -no_splash -threads $(4) -exit $(1) > $(abspath $(2)) 2>&1) \
  || { grep -m 10 -i '^error\|\[ERROR' $(2); echo "see $(2)"; exit 1; }
endef

# $(call lp_stamp,INPUTS,COMMAND)
# a stage runs again when the hash of its inputs and its command changes, never on dates alone
define lp_stamp
$(file >$@.command,$(2))
@hash=$$(sha256sum $(1) $@.command | sha256sum | cut -c1-64); \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi
endef
$(shell mkdir -p $(LP_TILE)/stamps $(LP_TOP)/stamps)

# tile
# release 1.0's synthesized tile at 60% in release 1.0's outline, at 889 ps with release 1.2's constraints
lp_tile_settings = RESULTS=$(abspath $(LP_TILE)) HOLD_MARGIN=$(HOLD_MARGIN)
LP_TILE_FLOORPLAN = $(call lp_stage,flow/tile_floorplan.tcl,$(LP_TILE)/logs/2_1_floorplan.log,$(lp_tile_settings) NETLIST=$(abspath $(LP_TILE_NETLIST)),$(THREADS))
LP_TILE_SCAN = $(call lp_stage,flow/tile_scan.tcl,$(LP_TILE)/logs/2_2_scan.log,$(lp_tile_settings),$(THREADS))
LP_TILE_PLACE = $(call lp_stage,flow/tile_place.tcl,$(LP_TILE)/logs/3_place.log,$(lp_tile_settings),$(THREADS))
LP_TILE_CHECKS = $(call lp_stage,flow/tile_checks.tcl,$(LP_TILE)/logs/checks.log,$(lp_tile_settings),$(THREADS))
LP_TILE_CTS = $(call lp_stage,flow/tile_cts.tcl,$(LP_TILE)/logs/4_cts.log,$(lp_tile_settings) CTS_ARGS='$(TREE_OPTIONS)',$(THREADS))
LP_TILE_ROUTE = $(call lp_stage,flow/tile_route.tcl,$(LP_TILE)/logs/5_route.log,$(lp_tile_settings) \
  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_SETUP_GATE=$(LP_ROUTE_SETUP_GATE),$(THREADS))
LP_TILE_ECO = $(call lp_stage,flow/tile_eco.tcl,$(LP_TILE)/logs/5_3_eco.log,$(lp_tile_settings),$(THREADS))
LP_TILE_FINISH = $(call lp_stage,flow/tile_finish.tcl,$(LP_TILE)/logs/6_finish.log,$(lp_tile_settings) SOURCE=5_3_eco,$(THREADS))
LP_TILE_STREAM = $(call lp_stage,tools/stream.tcl,$(LP_TILE)/logs/6_stream.log,DATABASE=$(abspath $(LP_TILE))/6_final.odb \
  GDS=$(abspath $(LP_TILE))/6_final.gds,$(THREADS))
LP_TILE_FINAL_CHECKS = $(call lp_stage,flow/tile_checks.tcl,$(LP_TILE)/logs/final_checks.log,$(lp_tile_settings) \
  CHECK_DB=$(abspath $(LP_TILE))/6_final.odb,$(THREADS))
LP_TILE_VIEWS = $(foreach corner,slow typical fast,$(call lp_stage,flow/tile_abstract.tcl,$(LP_TILE)/logs/abstract_$(corner).log,\
  $(lp_tile_settings) SOURCE=6_final CORNER=$(corner),$(THREADS)) &&) true
LP_TILE_IMAGE = cd $(LP_FLOW) && DEF=$(abspath $(LP_TILE))/6_final.def IMAGE=$(abspath doc/images/gemm_tile_lp_routed.png) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/tile_image.tcl \
  > $(abspath $(LP_TILE))/logs/routed_image.log 2>&1

# the routed tile may miss setup by at most this much before its timing ECO
LP_ROUTE_SETUP_GATE := 20

$(LP_TILE)/stamps/2_1_floorplan: $(LP_FLOW)/ready $(LP_TILE_NETLIST) FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $(LP_TILE_NETLIST),$(LP_TILE_FLOORPLAN))

$(LP_TILE)/stamps/2_2_scan: $(LP_TILE)/2_1_floorplan.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $<,$(LP_TILE_SCAN))

$(LP_TILE)/stamps/3_place: $(LP_TILE)/2_2_scan.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $<,$(LP_TILE_PLACE))

$(LP_TILE)/stamps/checks: $(LP_TILE)/3_place.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $<,$(LP_TILE_CHECKS))

$(LP_TILE)/stamps/4_cts: $(LP_TILE)/3_place.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $<,$(LP_TILE_CTS))

$(LP_TILE)/stamps/5_route: $(LP_TILE)/4_cts.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $<,$(LP_TILE_ROUTE))

$(LP_TILE)/stamps/5_3_eco: $(LP_TILE)/5_2_route.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $<,$(LP_TILE_ECO))

$(LP_TILE)/stamps/6_finish: $(LP_TILE)/5_3_eco.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $<,$(LP_TILE_FINISH))

$(LP_TILE)/stamps/6_stream: $(LP_TILE)/6_final.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $<,$(LP_TILE_STREAM))

$(LP_TILE)/stamps/final_checks: $(LP_TILE)/6_final.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $<,$(LP_TILE_FINAL_CHECKS))

$(LP_TILE)/stamps/views: $(LP_TILE)/6_final.odb $(LP_TILE)/6_final.spef FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $(filter-out FORCE,$^),$(LP_TILE_VIEWS))

$(LP_TILE)/2_1_floorplan.odb: $(LP_TILE)/stamps/2_1_floorplan
	$(LP_TILE_FLOORPLAN)

$(LP_TILE)/2_2_scan.odb: $(LP_TILE)/stamps/2_2_scan
	$(LP_TILE_SCAN)

$(LP_TILE)/3_place.odb $(LP_TILE)/3_place.def $(LP_TILE)/3_place.v &: $(LP_TILE)/stamps/3_place
	$(LP_TILE_PLACE)

$(LP_TILE)/checks.passed: $(LP_TILE)/stamps/checks
	$(LP_TILE_CHECKS)
	touch $@

$(LP_TILE)/4_cts.odb: $(LP_TILE)/stamps/4_cts
	$(LP_TILE_CTS)

$(LP_TILE)/5_2_route.odb $(LP_TILE)/5_2_route.spef &: $(LP_TILE)/stamps/5_route
	$(LP_TILE_ROUTE)

$(LP_TILE)/5_3_eco.odb: $(LP_TILE)/stamps/5_3_eco
	$(LP_TILE_ECO)

$(LP_TILE)/6_final.odb $(LP_TILE)/6_final.def $(LP_TILE)/6_final.v $(LP_TILE)/6_final.spef &: $(LP_TILE)/stamps/6_finish
	$(LP_TILE_FINISH)

$(LP_TILE)/6_final.gds: $(LP_TILE)/stamps/6_stream
	$(LP_TILE_STREAM)

$(LP_TILE)/final_checks.passed: $(LP_TILE)/stamps/final_checks
	$(LP_TILE_FINAL_CHECKS)
	touch $@

$(LP_TILE)/gemm_tile.lef $(LP_TILE)/gemm_tile_slow.lib $(LP_TILE)/gemm_tile_typical.lib $(LP_TILE)/gemm_tile_fast.lib &: \
  $(LP_TILE)/stamps/views
	$(LP_TILE_VIEWS)

doc/images/gemm_tile_lp_routed.png: $(LP_TILE)/6_final.def flow/tile_image.tcl
	$(LP_TILE_IMAGE)

.PHONY: lp-tile-place lp-tile-checks lp-tile-route lp-tile-final lp-tile-final-checks
lp-tile-place: $(LP_TILE)/3_place.def
lp-tile-checks: $(LP_TILE)/checks.passed
lp-tile-route: $(LP_TILE)/5_3_eco.odb
lp-tile-final: $(LP_TILE)/6_final.def $(LP_TILE)/6_final.gds $(LP_TILE)/gemm_tile_slow.lib \
  doc/images/gemm_tile_lp_routed.png
lp-tile-final-checks: $(LP_TILE)/final_checks.passed

# top
# release 1.2's arrangement, outline and M7 bands, with every pin placed from release 1.2's pin order
LP_MEMORY_LEAD := $(TOP_MEMORY_LEAD)
lp_top_settings = TOP_ARRANGEMENT=B PLATFORM_DIR=$(PLATFORM_DIR) TOP_BUILD=$(abspath $(LP_TOP)) \
  TOP_NETLIST=$(abspath $(LP_TOP_NETLIST)) TILE_LEF=$(abspath $(LP_TILE))/gemm_tile.lef \
  TILE_LIB=$(abspath $(LP_TILE))/gemm_tile_slow.lib TILE_FAST_LIB=$(abspath $(LP_TILE))/gemm_tile_fast.lib \
  TILE_GDS=$(abspath $(LP_TILE))/6_final.gds PIN_ORDER=$(abspath $(LP_PIN_ORDER)) CTS_ARGS='$(LP_TOP_TREE_OPTIONS)' \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) ROUTE_SETUP_GATE=$(TOP_ROUTE_SETUP_GATE) \
  MEMORY_LEAD=$(LP_MEMORY_LEAD)
lp_top = $(call lp_stage,$(1),$(LP_TOP)/logs/$(2).log,$(lp_top_settings) $(3),$(TOP_THREADS))
LP_TILE_VIEWS_FILES := $(LP_TILE)/gemm_tile.lef $(LP_TILE)/gemm_tile_slow.lib $(LP_TILE)/gemm_tile_fast.lib \
  $(LP_TILE)/scan_chains.txt

$(LP_TOP)/stamps/1_floorplan: $(LP_FLOW)/ready $(LP_TOP_NETLIST) $(LP_TILE_VIEWS_FILES) $(LP_PIN_ORDER) FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $(LP_TOP_NETLIST) $(LP_TILE_VIEWS_FILES) $(LP_PIN_ORDER),$(call lp_top,flow/top_floorplan.tcl,1_floorplan))

$(LP_TOP)/stamps/2_scan: $(LP_TOP)/1_floorplan.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $<,$(call lp_top,flow/top_scan.tcl,2_scan))

$(LP_TOP)/stamps/3_place: $(LP_TOP)/2_scan.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $< $(LP_TILE_VIEWS_FILES),$(call lp_top,flow/top_place.tcl,3_place))

$(LP_TOP)/stamps/4_cts: $(LP_TOP)/3_place.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $< $(LP_TILE_VIEWS_FILES),$(call lp_top,flow/top_cts.tcl,4_cts))

$(LP_TOP)/stamps/5_route: $(LP_TOP)/4_cts.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $< $(LP_TILE_VIEWS_FILES),$(call lp_top,flow/top_route.tcl,5_route))

$(LP_TOP)/stamps/5_3_eco: $(LP_TOP)/5_2_route.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $< $(LP_TILE_VIEWS_FILES),$(call lp_top,flow/top_eco.tcl,5_3_eco))

$(LP_TOP)/stamps/6_finish: $(LP_TOP)/5_3_eco.odb FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $< $(LP_TILE_VIEWS_FILES),$(call lp_top,flow/top_finish.tcl,6_finish))

$(LP_TOP)/stamps/6_stream: $(LP_TOP)/6_final.odb $(LP_TILE)/6_final.gds FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $(filter-out FORCE,$^),$(call lp_top,tools/stream_top.tcl,6_stream))

$(LP_TOP)/stamps/views: $(LP_TOP)/6_final.odb $(LP_TOP)/6_final.spef FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $(filter-out FORCE,$^) $(LP_TILE_VIEWS_FILES),$(foreach corner,slow typical fast,$(call lp_top,flow/top_views.tcl,views_$(corner),CORNER=$(corner)) &&) true)

$(LP_TOP)/stamps/sdc: $(LP_TOP)/6_final.odb $(LP_TOP)/6_final.spef FORCE
	$(call lp_stamp,$(LP_FLOW)/stamp $(filter-out FORCE,$^) $(LP_TILE_VIEWS_FILES),$(foreach mode,func shift,$(call lp_top,flow/top_sdc.tcl,sdc_$(mode),MODE=$(mode) OUT=$(abspath $(LP_TOP))/gemm_$(mode).sdc) &&) true)

$(LP_TOP)/1_floorplan.odb: $(LP_TOP)/stamps/1_floorplan
	$(call lp_top,flow/top_floorplan.tcl,1_floorplan)

$(LP_TOP)/2_scan.odb: $(LP_TOP)/stamps/2_scan
	$(call lp_top,flow/top_scan.tcl,2_scan)

$(LP_TOP)/3_place.odb $(LP_TOP)/3_place.def &: $(LP_TOP)/stamps/3_place
	$(call lp_top,flow/top_place.tcl,3_place)

$(LP_TOP)/4_cts.odb: $(LP_TOP)/stamps/4_cts
	$(call lp_top,flow/top_cts.tcl,4_cts)

$(LP_TOP)/5_2_route.odb $(LP_TOP)/5_2_route.spef &: $(LP_TOP)/stamps/5_route
	$(call lp_top,flow/top_route.tcl,5_route)

$(LP_TOP)/5_3_eco.odb: $(LP_TOP)/stamps/5_3_eco
	$(call lp_top,flow/top_eco.tcl,5_3_eco)

$(LP_TOP)/6_final.odb $(LP_TOP)/6_final.def $(LP_TOP)/6_final.v $(LP_TOP)/6_final.spef $(LP_TOP)/gemm.lef &: \
  $(LP_TOP)/stamps/6_finish
	$(call lp_top,flow/top_finish.tcl,6_finish)

$(LP_TOP)/6_final.gds: $(LP_TOP)/stamps/6_stream
	$(call lp_top,tools/stream_top.tcl,6_stream)

$(LP_TOP)/gemm_slow.lib $(LP_TOP)/gemm_typical.lib $(LP_TOP)/gemm_fast.lib &: $(LP_TOP)/stamps/views
	$(foreach corner,slow typical fast,$(call lp_top,flow/top_views.tcl,views_$(corner),CORNER=$(corner)) &&) true

$(LP_TOP)/gemm_func.sdc $(LP_TOP)/gemm_shift.sdc &: $(LP_TOP)/stamps/sdc
	$(foreach mode,func shift,$(call lp_top,flow/top_sdc.tcl,sdc_$(mode),MODE=$(mode) OUT=$(abspath $(LP_TOP))/gemm_$(mode).sdc) &&) true

doc/images/gemm_lp_routed.png: $(LP_TOP)/6_final.def flow/top_routed_image.tcl
	cd $(LP_FLOW) && $(lp_top_settings) TOP_DEF=$(abspath $(LP_TOP))/6_final.def IMAGE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_splash -threads $(TOP_THREADS) -exit flow/top_routed_image.tcl \
	  > $(abspath $(LP_TOP))/logs/routed_image.log 2>&1

.PHONY: lp-top-place lp-top-route lp-top-final lp-final
lp-top-place: $(LP_TOP)/3_place.def
lp-top-route: $(LP_TOP)/5_3_eco.odb
lp-top-final: $(LP_TOP)/6_final.def $(LP_TOP)/6_final.gds $(LP_TOP)/gemm_slow.lib $(LP_TOP)/gemm_func.sdc \
  doc/images/gemm_lp_routed.png
lp-final: lp-tile-final lp-top-final


# scan inputs into the tiles in func, stage by stage
# the class that release 1.2 met by only 4.2 ps, reported from placement to the finished top
LP_SCAN_STAGES := 3_place 4_cts 5_1_global_route 5_3_eco 6_final

.PHONY: lp-scan-class
lp-scan-class: $(LP_TOP)/6_final.odb $(LP_TILE)/gemm_tile_slow.lib
	rm -f $(LP_TOP)/reports/scan_class.txt
	for stage in $(LP_SCAN_STAGES); do \
	  STAGE=$$stage TOP_BUILD=$(abspath $(LP_TOP)) PLATFORM_DIR=$(PLATFORM_DIR) TILE_LIB=$(abspath $(LP_TILE))/gemm_tile_slow.lib \
	    OUT=$(LP_TOP)/reports/scan_class_$$stage.txt $(PNR) -no_init -no_splash -threads $(TOP_THREADS) -exit flow/lp_scan_class.tcl \
	    > $(LP_TOP)/logs/scan_class_$$stage.log 2>&1 || { tail -n 3 $(LP_TOP)/logs/scan_class_$$stage.log; exit 1; }; \
	  cat $(LP_TOP)/reports/scan_class_$$stage.txt >> $(LP_TOP)/reports/scan_class.txt; \
	done
	cat $(LP_TOP)/reports/scan_class.txt

# hand-off views of release 1.4
# the set of release 1.2 in a folder of its own; the top's outline, pins, bands and supply shapes are
# release 1.2's, and its netlist, timing views and extraction release 1.4's
LP_HANDOFF := build/handoff_1.4
CLEAN_DIRS += $(LP_HANDOFF)

.PHONY: handoff-1.4
handoff: handoff-1.4
handoff-1.4: lp-final $(LP_TOP)/gemm_typical.lib $(LP_TOP)/gemm_fast.lib $(LP_TOP)/gemm_shift.sdc
	rm -rf $(LP_HANDOFF) && mkdir -p $(LP_HANDOFF)
	cp $(LP_TOP)/6_final.gds $(LP_HANDOFF)/gemm.gds
	cp $(LP_TOP)/gemm.lef $(LP_HANDOFF)/gemm.lef
	cp $(LP_TOP)/6_final.v $(LP_HANDOFF)/gemm.v
	for corner in slow typical fast; do cp $(LP_TOP)/6_final.spef $(LP_HANDOFF)/gemm_$$corner.spef; done
	cp $(LP_TOP)/scan_chains.txt $(LP_HANDOFF)/gemm_scan_chains.txt
	cp $(LP_TOP)/gemm_func.sdc $(LP_TOP)/gemm_shift.sdc $(LP_HANDOFF)/
	cp $(LP_TOP)/gemm_slow.lib $(LP_TOP)/gemm_typical.lib $(LP_TOP)/gemm_fast.lib $(LP_HANDOFF)/
	cp $(LP_TILE)/gemm_tile.lef $(LP_TILE)/gemm_tile_slow.lib $(LP_TILE)/gemm_tile_typical.lib \
	  $(LP_TILE)/gemm_tile_fast.lib $(LP_HANDOFF)/
	cp $(LP_TILE)/6_final.v $(LP_HANDOFF)/gemm_tile.v
	for corner in slow typical fast; do cp $(LP_TILE)/6_final.spef $(LP_HANDOFF)/gemm_tile_$$corner.spef; done
	python3 flow/pin_order.py $(LP_TILE)/gemm_tile.lef $(LP_TILE)/6_final.def $(LP_HANDOFF)/gemm_tile_pin_order.csv
	python3 flow/pin_order.py $(LP_TOP)/gemm.lef $(LP_TOP)/6_final.def $(LP_HANDOFF)/gemm_pin_order.csv
	test "$$(ls $(LP_HANDOFF) | wc -l)" = 22
