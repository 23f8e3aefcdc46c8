RELEASE_11_HANDOFF := build/handoff_1.1
RELEASE_GUARDS_DIR := build/release_guards
CLEAN_DIRS += $(RELEASE_11_HANDOFF) $(RELEASE_GUARDS_DIR)
view_hashes = $(PYTHON_EXE) flow/view_hashes.py

.PHONY: handoff-1.1 release-guards release-guards-fault

# hand-off views of release 1.1
# the hand-off recipe of release 1.1, on 1.1's top and the tile
# The folder is made anew each time, because the guard fails on a view that its hashes do not list.
handoff-1.1: tile-final top-final $(TOP_BUILD)/gemm_func.sdc $(TOP_BUILD)/gemm_shift.sdc
	rm -rf $(RELEASE_11_HANDOFF) && mkdir -p $(RELEASE_11_HANDOFF)
	cp $(TOP_BUILD)/6_final.gds $(RELEASE_11_HANDOFF)/gemm.gds
	cp $(TOP_BUILD)/gemm.lef $(RELEASE_11_HANDOFF)/gemm.lef
	cp $(TOP_BUILD)/6_final.v $(RELEASE_11_HANDOFF)/gemm.v
	for corner in slow typical fast; do cp $(TOP_BUILD)/6_final.spef $(RELEASE_11_HANDOFF)/gemm_$$corner.spef; done
	cp $(TOP_BUILD)/scan_chains.txt $(RELEASE_11_HANDOFF)/gemm_scan_chains.txt
	cp $(TOP_BUILD)/gemm_func.sdc $(TOP_BUILD)/gemm_shift.sdc $(RELEASE_11_HANDOFF)/
	cp $(TOP_BUILD)/gemm_slow.lib $(TOP_BUILD)/gemm_typical.lib $(TOP_BUILD)/gemm_fast.lib $(RELEASE_11_HANDOFF)/
	cp $(TILE_DIR)/gemm_tile.lef $(TILE_DIR)/gemm_tile_slow.lib $(TILE_DIR)/gemm_tile_typical.lib \
	  $(TILE_DIR)/gemm_tile_fast.lib $(RELEASE_11_HANDOFF)/
	cp $(TILE_DIR)/6_final.v $(RELEASE_11_HANDOFF)/gemm_tile.v
	for corner in slow typical fast; do cp $(TILE_DIR)/6_final.spef $(RELEASE_11_HANDOFF)/gemm_tile_$$corner.spef; done
	python3 flow/pin_order.py $(TILE_DIR)/gemm_tile.lef $(TILE_DIR)/6_final.def $(RELEASE_11_HANDOFF)/gemm_tile_pin_order.csv
	python3 flow/pin_order.py $(TOP_BUILD)/gemm.lef $(TOP_BUILD)/6_final.def $(RELEASE_11_HANDOFF)/gemm_pin_order.csv

# releases 1.1, 1.2 and 1.3 as released
# The rebuilt GDS of 1.2 and of the grade are held to their fingerprints, and every hand-off view of the
# three releases to its committed hash. Every comparison runs, and a difference or a missing view fails
# the target.
guard_compare = compared=$$((compared + 1)); $(1) || failed=$$((failed + 1))

release-guards: handoff handoff-1.1 grade-final handoff-1.3
	@started=$$(date +%s); compared=0; failed=0; \
	$(call guard_compare,$(fingerprint) compare eco/gemm_1.2.fingerprint $(ECO_BUILD)/6_final.gds); \
	$(call guard_compare,$(view_hashes) compare eco/handoff_1.1.hashes $(RELEASE_11_HANDOFF)); \
	$(call guard_compare,$(view_hashes) compare eco/handoff_1.2.hashes $(HANDOFF_DIR)); \
	$(call guard_compare,$(fingerprint) compare grade/gemm_1.3.fingerprint $(GRADE_TOP)/6_final.gds); \
	$(call guard_compare,$(view_hashes) compare grade/handoff_1.3.hashes $(GRADE_HANDOFF)); \
	seconds=$$(($$(date +%s) - started)); \
	if [ $$failed -eq 0 ]; then \
	  echo "release-guards: PASS, $$compared of $$compared comparisons, the GDS of releases 1.2 and 1.3 and the hand-off views of 1.1, 1.2 and 1.3 as released ($$seconds s)"; \
	else \
	  echo "release-guards: FAIL, $$failed of $$compared comparisons failed ($$seconds s)"; exit 1; \
	fi

# each comparison on a copy with one alteration, where it must fail
# A pass needs exit 1 with exactly the altered cell and layer, or the altered view, listed; a crash
# or a wider listing is not a pass.
guard_fault_verdict = \
  if [ $$status -eq 1 ] && [ $$listed -eq 1 ] && grep -qF "$$expected" $(1); then \
    echo "release-guards-fault: PASS, $(2) failed on $(3) alone"; \
  else \
    echo "release-guards-fault: FAIL, $(2) gave exit $$status and $$listed listed differences on $(3)"; failed=1; \
  fi

# references by release, for the loops below
GUARD_FINGERPRINTS := 1.2:eco/gemm_1.2.fingerprint 1.3:grade/gemm_1.3.fingerprint
GUARD_HASHES := 1.1:eco/handoff_1.1.hashes 1.2:eco/handoff_1.2.hashes 1.3:grade/handoff_1.3.hashes

release-guards-fault: handoff handoff-1.1 grade-final handoff-1.3
	@rm -rf $(RELEASE_GUARDS_DIR)/fault && mkdir -p $(RELEASE_GUARDS_DIR)/fault
	@cd $(RELEASE_GUARDS_DIR)/fault && mkdir handoff_1.1 handoff_1.2 handoff_1.3 && \
	  for view in $(abspath $(RELEASE_11_HANDOFF))/*; do ln -s $$view handoff_1.1/; done && \
	  for view in $(abspath $(HANDOFF_DIR))/*; do ln -s $$view handoff_1.2/; done && \
	  for view in $(abspath $(GRADE_HANDOFF))/*; do ln -s $$view handoff_1.3/; done && \
	  rm handoff_1.1/gemm_slow.lib handoff_1.2/gemm.lef handoff_1.3/gemm_tile.lef
	@folder=$(RELEASE_GUARDS_DIR)/fault; failed=0; \
	$(fingerprint) fault $(ECO_BUILD)/6_final.gds $$folder/gemm_1.2.gds > $$folder/gds_1.2_fault.txt || failed=1; \
	$(fingerprint) fault $(GRADE_TOP)/6_final.gds $$folder/gemm_1.3.gds > $$folder/gds_1.3_fault.txt || failed=1; \
	$(view_hashes) fault $(RELEASE_11_HANDOFF)/gemm_slow.lib $$folder/handoff_1.1/gemm_slow.lib > $$folder/view_1.1_fault.txt || failed=1; \
	$(view_hashes) fault $(HANDOFF_DIR)/gemm.lef $$folder/handoff_1.2/gemm.lef > $$folder/view_1.2_fault.txt || failed=1; \
	$(view_hashes) fault $(GRADE_HANDOFF)/gemm_tile.lef $$folder/handoff_1.3/gemm_tile.lef > $$folder/view_1.3_fault.txt || failed=1; \
	head -q -n 1 $$folder/gds_1.2_fault.txt $$folder/gds_1.3_fault.txt $$folder/view_1.1_fault.txt \
	  $$folder/view_1.2_fault.txt $$folder/view_1.3_fault.txt; \
	test $$failed -eq 0 || { echo "release-guards-fault: FAIL, an altered copy could not be written"; exit 1; }; \
	for pair in $(GUARD_FINGERPRINTS); do \
	  release=$${pair%%:*}; \
	  $(fingerprint) compare $${pair#*:} $$folder/gemm_$$release.gds > $$folder/gds_$${release}_compare.txt; \
	  status=$$?; cat $$folder/gds_$${release}_compare.txt; \
	  expected="gds_fingerprint: $$(tail -n 1 $$folder/gds_$${release}_fault.txt):"; \
	  listed=$$(grep -c '^gds_fingerprint: cell ' $$folder/gds_$${release}_compare.txt); \
	  $(call guard_fault_verdict,$$folder/gds_$${release}_compare.txt,the $$release GDS check,the moved box); \
	done; \
	for pair in $(GUARD_HASHES); do \
	  release=$${pair%%:*}; \
	  $(view_hashes) compare $${pair#*:} $$folder/handoff_$$release > $$folder/view_$${release}_compare.txt; \
	  status=$$?; cat $$folder/view_$${release}_compare.txt; \
	  expected="view_hashes: $$(tail -n 1 $$folder/view_$${release}_fault.txt | sed 's/^view //'):"; \
	  listed=$$(grep -c '^view_hashes: [^ ]*: \|^view_hashes: .* missing from \|^view_hashes: .* not in ' \
	    $$folder/view_$${release}_compare.txt); \
	  $(call guard_fault_verdict,$$folder/view_$${release}_compare.txt,the $$release view check,the altered view); \
	done; \
	test $$failed -eq 0
