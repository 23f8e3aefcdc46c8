# continuous integration: every step runs, the summary line counts them
CI_DIR := build/ci
CI_STEPS := model tile-function top-function eco-function grade-function lp-function lp-trace tile-flow tile-early floorplan-checks \
  top-early

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/passed $(CI_DIR)/failed
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-step-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo "$$step" >> $(CI_DIR)/passed; verdict=pass; \
	  else \
	    echo "$$step" >> $(CI_DIR)/failed; verdict=FAIL; \
	  fi; \
	  echo "ci: $$step $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  tail -n 3 $(CI_DIR)/$$step.log | sed 's/^/    /'; \
	done
	@passed=$$(cat $(CI_DIR)/passed 2>/dev/null | wc -l); failed=$$(cat $(CI_DIR)/failed 2>/dev/null | wc -l); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-step-model:
	python3 model/test_gemm_model.py

ci-step-tile-function:
	signoff run signoff/gemm_tile.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_tile_function

ci-step-top-function:
	signoff run signoff/gemm.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_top_function

ci-step-eco-function:
	$(MAKE) eco-source
	signoff run signoff/gemm_eco.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_eco_function

ci-step-grade-function:
	$(MAKE) grade-source
	signoff run signoff/gemm_1200.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_grade_function

ci-step-lp-function:
	$(MAKE) lp-source
	signoff run signoff/gemm_lp.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_lp_function

# release 1.4's outputs against release 1.2's on every bench run, and the comparison failing on a delayed output
ci-step-lp-trace:
	$(MAKE) trace-compare
	$(MAKE) trace-compare-fault

ci-step-tile-flow:
	$(MAKE) ci-flow

ci-step-tile-early:
	signoff run signoff/gemm_tile.toml -j 8 --early build/gemm_tile/3_place.def --out $(CI_DIR)/signoff_tile_early

ci-step-top-early:
	$(MAKE) top-place
	signoff run signoff/gemm.toml -j 8 --early build/gemm/3_place.def --out $(CI_DIR)/signoff_top_early

ci-step-floorplan-checks:
	$(MAKE) floorplan-checks
