GRADE_START_DIR ?= build/grade_start
GRADE_START_PATHS ?= 20
CLEAN_DIRS += $(GRADE_START_DIR)

# release 1.2 at the grade's period
# Both levels of release 1.2 are timed alone at 833 ps, one corner a session, with the grade's constraints.
# The top is also timed with its own constraints at 833 ps, whose scan inputs keep 445 ps in func, so
# that the record shows what the grade's scan budget changes. Every 889 in them is one clk period. The
# finished layouts are read as they stand, and none is built here.
grade_start_tile := LEVEL=gemm_tile DEF=build/gemm_tile/6_final.def SPEF=build/gemm_tile/6_final.spef
grade_start_top := LEVEL=gemm DEF=build/gemm_eco/6_final.def SPEF=build/gemm_eco/6_final.spef \
  TILE_LEF=build/gemm_tile/gemm_tile.lef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
GRADE_START_RUNS := tile_func:tile:constraints/gemm_tile_1200_func.sdc tile_shift:tile:constraints/gemm_tile_shift.sdc \
  top_func_445:top:$(GRADE_START_DIR)/gemm_func_833.sdc top_func:top:constraints/gemm_1200_func.sdc \
  top_shift:top:constraints/gemm_1200_shift.sdc

# $(call grade_start_run,NAME:LEVEL:CONSTRAINTS,CORNER)
grade_start_run = $(grade_start_$(word 2,$(subst :, ,$(1)))) CONSTRAINTS=$(word 3,$(subst :, ,$(1))) CORNER=$(2) \
  TILE_LIB=build/gemm_tile/gemm_tile_$(2).lib PATH_COUNT=$(GRADE_START_PATHS) \
  REPORT=$(GRADE_START_DIR)/$(word 1,$(subst :, ,$(1)))_$(2).rpt $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) \
  -exit flow/grade_start_timing.tcl > $(GRADE_START_DIR)/$(word 1,$(subst :, ,$(1)))_$(2).log 2>&1 \
  || { tail -n 5 $(GRADE_START_DIR)/$(word 1,$(subst :, ,$(1)))_$(2).log; exit 1; }

.PHONY: grade-start-timing
grade-start-timing:
	mkdir -p $(GRADE_START_DIR)
	sed 's/\<889\>/833/g' constraints/gemm_func.sdc > $(GRADE_START_DIR)/gemm_func_833.sdc
	$(foreach run,$(GRADE_START_RUNS),$(foreach corner,slow fast,$(call grade_start_run,$(run),$(corner)) && )) true
	@for report in $(GRADE_START_DIR)/*.rpt; do sed -n '1,3p' $$report; done

# the grade after closing
# The same timing as grade-start-timing, on the grade's own finished tile and top. Both levels are read
# where they stand, so that another build's layouts can be named, and none is built here.
GRADE_END_DIR ?= build/grade_end
GRADE_END_TILE ?= build/gemm_tile_1200
GRADE_END_TOP ?= build/gemm_1200
CLEAN_DIRS += $(GRADE_END_DIR)
grade_end_tile := LEVEL=gemm_tile DEF=$(GRADE_END_TILE)/6_final.def SPEF=$(GRADE_END_TILE)/6_final.spef
grade_end_top := LEVEL=gemm DEF=$(GRADE_END_TOP)/6_final.def SPEF=$(GRADE_END_TOP)/6_final.spef \
  TILE_LEF=$(GRADE_END_TILE)/gemm_tile.lef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
GRADE_END_RUNS := tile_func:tile:constraints/gemm_tile_1200_func.sdc tile_shift:tile:constraints/gemm_tile_shift.sdc \
  top_func_445:top:$(GRADE_END_DIR)/gemm_func_833.sdc top_func:top:constraints/gemm_1200_func.sdc \
  top_shift:top:constraints/gemm_1200_shift.sdc

# $(call grade_end_run,NAME:LEVEL:CONSTRAINTS,CORNER)
grade_end_run = $(grade_end_$(word 2,$(subst :, ,$(1)))) CONSTRAINTS=$(word 3,$(subst :, ,$(1))) CORNER=$(2) \
  TILE_LIB=$(GRADE_END_TILE)/gemm_tile_$(2).lib PATH_COUNT=$(GRADE_START_PATHS) \
  REPORT=$(GRADE_END_DIR)/$(word 1,$(subst :, ,$(1)))_$(2).rpt $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) \
  -exit flow/grade_start_timing.tcl > $(GRADE_END_DIR)/$(word 1,$(subst :, ,$(1)))_$(2).log 2>&1 \
  || { tail -n 5 $(GRADE_END_DIR)/$(word 1,$(subst :, ,$(1)))_$(2).log; exit 1; }

.PHONY: grade-end-timing
grade-end-timing:
	@for file in $(GRADE_END_TILE)/6_final.def $(GRADE_END_TILE)/6_final.spef $(GRADE_END_TILE)/gemm_tile.lef \
	  $(GRADE_END_TILE)/gemm_tile_slow.lib $(GRADE_END_TILE)/gemm_tile_fast.lib $(GRADE_END_TOP)/6_final.def \
	  $(GRADE_END_TOP)/6_final.spef; do \
	  test -s $$file || { echo "grade-end-timing: FAIL, $$file cannot be read"; exit 1; }; done
	mkdir -p $(GRADE_END_DIR)
	sed 's/\<889\>/833/g' constraints/gemm_func.sdc > $(GRADE_END_DIR)/gemm_func_833.sdc
	$(foreach run,$(GRADE_END_RUNS),$(foreach corner,slow fast,$(call grade_end_run,$(run),$(corner)) && )) true
	@for report in $(GRADE_END_DIR)/*.rpt; do sed -n '1,3p' $$report; done

# flat timing of the grade
# the same check as for releases 1.1 and 1.2, on the grade's views, constraints and period
FLAT_1200_DIR ?= build/checks_1200
FLAT_1200_TOP ?= build/gemm_1200
FLAT_1200_TILE ?= build/gemm_tile_1200

.PHONY: check-flat_timing-1200
check-flat_timing-1200:
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-flat_timing CHECKS_DIR=$(FLAT_1200_DIR) \
	  FLAT_TOP_NETLIST=$(FLAT_1200_TOP)/6_final.v FLAT_TOP_SPEF=$(FLAT_1200_TOP)/6_final.spef \
	  FLAT_TILE_NETLIST=$(FLAT_1200_TILE)/6_final.v FLAT_TILE_SPEF=$(FLAT_1200_TILE)/6_final.spef \
	  FLAT_FUNC_SDC=constraints/gemm_1200_func.sdc FLAT_SHIFT_SDC=constraints/gemm_1200_shift.sdc FLAT_PERIOD=833 \
	  FLAT_SKEW_LIMIT=90 FLAT_LATE_LIMIT=25 FLAT_INSERTION_LIMIT=595 FLAT_LEAD_WINDOW='55 65'
