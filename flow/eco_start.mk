PYTHON_EXE ?= /opt/eda/bin/python3
ECO_START_DIR := build/gemm_eco
START_FINGERPRINTS := eco/gemm_tile_1.1.fingerprint eco/gemm_1.1.fingerprint
fingerprint = $(PYTHON_EXE) flow/gds_fingerprint.py

.PHONY: eco-start eco-start-fault

eco-start: $(ECO_START_DIR)/start.passed

# start of the metal-only change
# the rebuilt GDS of both levels must match the fingerprints of release 1.1, or the change stops here
$(ECO_START_DIR)/start.passed: build/gemm_tile/6_final.gds build/gemm/6_final.gds $(START_FINGERPRINTS) flow/gds_fingerprint.py
	@mkdir -p $(ECO_START_DIR) && rm -f $@
	@failed=0; \
	$(fingerprint) compare eco/gemm_tile_1.1.fingerprint build/gemm_tile/6_final.gds || failed=1; \
	$(fingerprint) compare eco/gemm_1.1.fingerprint build/gemm/6_final.gds || failed=1; \
	test $$failed -eq 0
	touch $@

# the start check on a start with one box moved by one grid step, where it must fail
# Exit 1 with exactly the moved box's cell and layer listed is a pass; a crash or a wider listing is not.
START_FAULT_DIR := $(ECO_START_DIR)/start_fault

eco-start-fault: build/gemm/6_final.gds eco/gemm_1.1.fingerprint flow/gds_fingerprint.py
	@mkdir -p $(START_FAULT_DIR)
	@$(fingerprint) fault build/gemm/6_final.gds $(START_FAULT_DIR)/6_final.gds > $(START_FAULT_DIR)/fault.txt; \
	  status=$$?; head -n 1 $(START_FAULT_DIR)/fault.txt; test $$status -eq 0
	@$(fingerprint) compare eco/gemm_1.1.fingerprint $(START_FAULT_DIR)/6_final.gds > $(START_FAULT_DIR)/compare.txt; \
	  status=$$?; cat $(START_FAULT_DIR)/compare.txt; \
	  expected="gds_fingerprint: $$(tail -n 1 $(START_FAULT_DIR)/fault.txt):"; \
	  listed=$$(grep -c '^gds_fingerprint: cell ' $(START_FAULT_DIR)/compare.txt); \
	  if [ $$status -eq 1 ] && [ $$listed -eq 1 ] && grep -qF "$$expected" $(START_FAULT_DIR)/compare.txt; then \
	    echo "eco-start-fault: PASS, the start check failed on the moved box alone"; \
	  else \
	    echo "eco-start-fault: FAIL, the start check gave exit $$status and $$listed listed differences"; exit 1; \
	  fi

# masks of the change
# Exit 1 means a base layer changed: a kit cell or the tile was placed anew, or a shape below M1 differs.
ECO_GDS := $(ECO_START_DIR)/6_final.gds
MASKS_FAULT_DIR := $(ECO_START_DIR)/masks_fault

.PHONY: eco-masks eco-masks-fault eco-windows

eco-masks: build/gemm/6_final.gds $(ECO_GDS) flow/gds_fingerprint.py
	@$(fingerprint) masks build/gemm/6_final.gds $(ECO_GDS) > $(ECO_START_DIR)/masks.txt; \
	  status=$$?; cat $(ECO_START_DIR)/masks.txt; exit $$status

# the mask report on the change with one kit cell moved by one grid step, where it must fail
eco-masks-fault: build/gemm/6_final.gds $(ECO_GDS) flow/gds_fingerprint.py
	@mkdir -p $(MASKS_FAULT_DIR)
	@$(fingerprint) fault $(ECO_GDS) $(MASKS_FAULT_DIR)/6_final.gds --placement > $(MASKS_FAULT_DIR)/fault.txt; \
	  status=$$?; head -n 1 $(MASKS_FAULT_DIR)/fault.txt; test $$status -eq 0
	@$(fingerprint) masks build/gemm/6_final.gds $(MASKS_FAULT_DIR)/6_final.gds > $(MASKS_FAULT_DIR)/masks.txt; \
	  status=$$?; tail -n 2 $(MASKS_FAULT_DIR)/masks.txt; \
	  moved=$$(tail -n 1 $(MASKS_FAULT_DIR)/fault.txt | sed 's/^cell gemm, placements of //'); \
	  if [ $$status -eq 1 ] && grep -qx "base layers: CHANGED .*, placements of $$moved in gemm" $(MASKS_FAULT_DIR)/masks.txt; then \
	    echo "eco-masks-fault: PASS, the mask report names the moved $$moved as a base layer change"; \
	  else \
	    echo "eco-masks-fault: FAIL, the mask report gave exit $$status"; exit 1; \
	  fi

# DRC windows that hold changed wiring, and the sign-off DRC draws that judged them
ECO_WINDOWS := $(ECO_START_DIR)/changed_windows.tsv
ECO_DRC_RUNS ?= $(patsubst %/.signoff,%,$(sort $(wildcard $(ECO_START_DIR)/drc_seed*/.signoff)))
windows = $(PYTHON_EXE) flow/eco_windows.py

$(ECO_WINDOWS): build/gemm/6_final.gds $(ECO_GDS) $(ECO_START_DIR)/6_final.def flow/eco_windows.py flow/gds_fingerprint.py
	$(windows) changed build/gemm/6_final.gds $(ECO_GDS) $(ECO_START_DIR)/6_final.def --out $@.new
	mv $@.new $@

eco-windows: $(ECO_WINDOWS)
	$(windows) cover $(ECO_WINDOWS) $(ECO_DRC_RUNS) --def $(ECO_START_DIR)/6_final.def
