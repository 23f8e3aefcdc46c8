# SLVT and leakage of the grade's two levels beside release 1.2's, with the placed cells of both
# releases by kind
GRADE_SLVT_DIR ?= build/checks_1200
GRADE_SLVT_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
GRADE_SLVT_RELEASE_TILE ?= build/gemm_tile/6_final.def
GRADE_SLVT_RELEASE_TOP ?= build/gemm_eco/6_final.def
GRADE_SLVT_TILE ?= build/gemm_tile_1200/6_final.def
GRADE_SLVT_TOP ?= build/gemm_1200/6_final.def

.PHONY: grade-slvt-report
grade-slvt-report:
	@mkdir -p $(GRADE_SLVT_DIR)/slvt
	@rm -f $(GRADE_SLVT_DIR)/slvt_leakage.txt
	python3 flow/grade_slvt.py --liberty $(GRADE_SLVT_LIBERTY) "tile 1.2=$(GRADE_SLVT_RELEASE_TILE)" \
	  "tile 1.3=$(GRADE_SLVT_TILE)" "top 1.2=$(GRADE_SLVT_RELEASE_TOP)" "top 1.3=$(GRADE_SLVT_TOP)" \
	  > $(GRADE_SLVT_DIR)/slvt/levels.txt
	python3 flow/cell_count.py $(GRADE_SLVT_RELEASE_TILE) $(GRADE_SLVT_RELEASE_TOP) > $(GRADE_SLVT_DIR)/slvt/cells_1.2.txt
	python3 flow/cell_count.py $(GRADE_SLVT_TILE) $(GRADE_SLVT_TOP) > $(GRADE_SLVT_DIR)/slvt/cells_1.3.txt
	{ cat $(GRADE_SLVT_DIR)/slvt/levels.txt; \
	  printf '\nplaced cells by kind, release 1.2 (engine: the top and eight tiles)\n'; \
	  cat $(GRADE_SLVT_DIR)/slvt/cells_1.2.txt; \
	  printf '\nplaced cells by kind, 1.2 GHz grade (engine: the top and eight tiles)\n'; \
	  cat $(GRADE_SLVT_DIR)/slvt/cells_1.3.txt; } > $(GRADE_SLVT_DIR)/slvt/report.txt
	mv $(GRADE_SLVT_DIR)/slvt/report.txt $(GRADE_SLVT_DIR)/slvt_leakage.txt
	@cat $(GRADE_SLVT_DIR)/slvt_leakage.txt
