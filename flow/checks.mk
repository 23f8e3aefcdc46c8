ROOT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_DIR := build/checks
CHECK_THREADS := 4
CHECK_SEED ?= 1
SIGNOFF_THREADS ?= 8
SIGNOFF_OPTIONS ?=
CHECKS := four_state slvt_share pin_offset flat_timing scan_shift
SIGNOFF_LEVELS := gemm_tile gemm
CLEAN_DIRS += $(CHECKS_DIR)

include tools/checks.mk

# views
# each level is judged on its finished layout, or on its placed one until it is routed
furthest = $(firstword $(wildcard $(1)/6_final.$(2)) $(1)/3_place.$(2))
TILE_LAYOUT = $(call furthest,build/gemm_tile,def)
TOP_LAYOUT = $(call furthest,build/gemm,def)
TILE_GATES = $(call furthest,build/gemm_tile,v)
TOP_GATES = $(call furthest,build/gemm,v)

# flat timing reads the finished views of both levels, and fails while one is missing
FLAT_TOP_NETLIST ?= build/gemm/6_final.v
FLAT_TOP_SPEF ?= build/gemm/6_final.spef
FLAT_TILE_NETLIST ?= build/gemm_tile/6_final.v
FLAT_TILE_SPEF ?= build/gemm_tile/6_final.spef

# sources of the four-state run
FOUR_STATE_RTL ?= $(RTL)

# abstract and scan chains of each level
CHECK_TILE_LEF ?= build/gemm_tile/gemm_tile.lef
TILE_CHAINS ?= build/gemm_tile/scan_chains.txt
TOP_CHAINS ?= build/gemm/scan_chains.txt

# furthest build targets of each level
TILE_GOAL := $(if $(shell grep -s '^tile-final:' flow/tile.mk),tile-final,tile-place)
TOP_GOAL := $(if $(shell grep -s '^top-final:' flow/top.mk),top-final,top-place)

.PHONY: checks signoff cell-count $(addprefix check-,$(CHECKS))

# placed cells of both levels by kind, and of the whole engine with its eight tiles
cell-count: build/gemm_tile/6_final.def build/gemm/6_final.def
	@python3 flow/cell_count.py $^

check-four_state:
	@mkdir -p $(CHECKS_DIR)/four_state
	@printf '%s\n' $(FOUR_STATE_RTL) $(sort $(wildcard tb/cells/*.v tb/macros/*.v)) tests/four_state/four_state_tb.sv \
	  > $(CHECKS_DIR)/four_state/files.f
	@$(call simulate_rtl,$(CHECKS_DIR)/four_state/files.f,four_state_tb,$(CHECK_SEED),$(CHECKS_DIR)/four_state/run.log,\
	  +operands=tests/cases/short.op.hex); status=$$?; \
	  grep '^four_state:' $(CHECKS_DIR)/four_state/run.log || echo "four_state: FAIL, no verdict (see $(CHECKS_DIR)/four_state/run.log)"; \
	  test $$status -eq 0 && grep -q '^four_state: PASS' $(CHECKS_DIR)/four_state/run.log

check-slvt_share:
	@python3 flow/checks/slvt_share.py gemm_tile=$(TILE_LAYOUT) gemm=$(TOP_LAYOUT)

check-pin_offset:
	@python3 flow/checks/pin_offset.py $(CHECK_TILE_LEF) $(TOP_LAYOUT)

check-flat_timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) \
	  $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/checks/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_timing/run.log 2>&1; status=$$?; \
	  grep '^flat_timing:' $(CHECKS_DIR)/flat_timing/run.log || echo "flat_timing: FAIL, no verdict (see $(CHECKS_DIR)/flat_timing/run.log)"; \
	  test $$status -eq 0 && grep -q '^flat_timing: PASS' $(CHECKS_DIR)/flat_timing/run.log

# the top's chains run through the tiles, so its bench takes the tile's netlist and the memory models too
check-scan_shift:
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  folder=$(CHECKS_DIR)/scan/$$level; \
	  if [ $$level = gemm ]; then \
	    arguments="--netlist $(TOP_GATES) --netlist $(TILE_GATES) --chains $(TOP_CHAINS) --scan-enable scan_en \
	      $(addprefix --model ,$(sort $(wildcard tb/macros/*.v)))"; \
	  else \
	    arguments="--netlist $(TILE_GATES) --chains $(TILE_CHAINS) --scan-enable scan_en_in"; \
	  fi; \
	  if python3 flow/checks/scan_shift.py --top $$level $$arguments --out $$folder; then \
	    $(call simulate_cells,$$folder/files.f,scan_tb,$(CHECK_SEED),$$folder/run.log); status=$$?; \
	    grep '^scan_shift:' $$folder/run.log || echo "scan_shift: FAIL $$level, no verdict (see $$folder/run.log)"; \
	    test $$status -eq 0 && grep -q '^scan_shift: PASS' $$folder/run.log || failed=1; \
	  else \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# every check runs, and the summary line counts them
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; passed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-$$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every release from a clean build: release 1.1's two levels, the metal-only change of release 1.2 and the
# 1.2 GHz grade and release 1.4, each to GDS with its sign-off and the project's checks on its layouts
# Release 1.1's tile is built first, since the tops of the grade and of release 1.4 are synthesized
# against its view. The released chain, the grade and release 1.4 then run side by side; the makes of the
# grade and of release 1.4 are told never to remake the files of release 1.1 that they read, so no two
# build the same file. Releases 1.1 to 1.3 are then held to their fingerprints and view hashes, and the
# grade and release 1.4 to release 1.2's slot.
# A failed build stops the run, and every sign-off and check runs even when an earlier one fails. Make
# runs each line that holds a recursive make even under -n, so the sign-off command stands on a line of
# its own and the failures are gathered in a file.
SIGNOFF_FAILED := $(CHECKS_DIR)/signoff.failed
# The chains lay out side by side, but their sign-off runs take turns: a top's run holds up to about 18 GB
# (its own process, the timer of each mode and corner, the DRC windows), and three tops side by side ran
# the 47 GB machine out of memory, which killed two of them.
SIGNOFF_LOCK := build/signoff.lock
SIGNOFF_RUN := flock $(SIGNOFF_LOCK) signoff run
GRADE_READS_RELEASED := -o $(SYNTH_DIR)/gemm_tile.v -o $(TILE_DIR)/gemm_tile_slow.lib

.PHONY: signoff-released signoff-grade
signoff:
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(TILE_GOAL)
	@mkdir -p $(CHECKS_DIR) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory -j 3 signoff-released signoff-grade signoff-lp
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory release-guards || echo release-guards >> $(SIGNOFF_FAILED)
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory grade-checks || echo grade-checks >> $(SIGNOFF_FAILED)
	python3 flow/cell_count.py $(GRADE_TILE)/6_final.def $(GRADE_TOP)/6_final.def > $(GRADE_CHECKS_DIR)/cells.txt \
	  && cat $(GRADE_CHECKS_DIR)/cells.txt || echo cell-count-1.3 >> $(SIGNOFF_FAILED)
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory lp-checks || echo lp-checks >> $(SIGNOFF_FAILED)
	python3 flow/cell_count.py $(LP_TILE)/6_final.def $(LP_TOP)/6_final.def > $(LP_CHECKS_DIR)/cells.txt \
	  && cat $(LP_CHECKS_DIR)/cells.txt || echo cell-count-1.4 >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed in $$(cat $(SIGNOFF_FAILED) | xargs)"; exit 1; fi

# release 1.1, then release 1.2 with its checks and its clock arrivals held to 1.1's
signoff-released:
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(TOP_GOAL)
	@for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF_RUN) signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) || echo $$level >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory eco-final eco-synth || echo eco-final >> $(SIGNOFF_FAILED)
	$(SIGNOFF_RUN) signoff/gemm_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) || echo gemm_eco >> $(SIGNOFF_FAILED)
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory eco-checks || echo checks >> $(SIGNOFF_FAILED)
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-flat_timing || echo flat_timing-1.1 >> $(SIGNOFF_FAILED)
	python3 flow/checks/clock_compare.py $(CHECKS_DIR)/flat_timing/run.log build/checks_eco/flat_timing/run.log \
	  || echo clock_compare >> $(SIGNOFF_FAILED)
	python3 flow/cell_count.py build/gemm_tile/6_final.def build/gemm_eco/6_final.def > $(CHECKS_DIR)/cells.txt \
	  && cat $(CHECKS_DIR)/cells.txt || echo cell-count >> $(SIGNOFF_FAILED)

# the grade's tile and its sign-off, then its top, which the tile's whole run must precede
# Both levels' design files name the grade's copy of the sources, so the copy comes first.
signoff-grade:
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(GRADE_READS_RELEASED) grade-source grade-tile-final
	$(SIGNOFF_RUN) signoff/gemm_tile_1200.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) || echo gemm_tile_1200 >> $(SIGNOFF_FAILED)
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(GRADE_READS_RELEASED) grade-top-final
	$(SIGNOFF_RUN) signoff/gemm_1200.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) || echo gemm_1200 >> $(SIGNOFF_FAILED)
