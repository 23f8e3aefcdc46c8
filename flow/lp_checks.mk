# project checks on release 1.4's layouts
# the checks of release 1.2 with release 1.4's views, flat timing at 889 ps, the drop-in comparison with
# release 1.2's top, the power of the top's own logic and of the tiles, and the outputs against release
# 1.2's on every bench run, also with each data hold forced high
LP_CHECKS_DIR := build/checks_lp
CLEAN_DIRS += $(LP_CHECKS_DIR)

LP_CHECK_LAYOUT = TILE_LAYOUT=$(LP_TILE)/6_final.def TOP_LAYOUT=$(LP_TOP)/6_final.def \
  TILE_GATES=$(LP_TILE)/6_final.v TOP_GATES=$(LP_TOP)/6_final.v CHECK_TILE_LEF=$(LP_TILE)/gemm_tile.lef \
  TILE_CHAINS=$(LP_TILE)/scan_chains.txt TOP_CHAINS=$(LP_TOP)/scan_chains.txt \
  FOUR_STATE_RTL='$(addprefix $(LP_SOURCE)/,$(RTL))' CHECKS_DIR=$(LP_CHECKS_DIR) \
  CHECKS='four_state slvt_share pin_offset scan_shift'

# power limits: each tile and the top's own logic at most release 1.2's, and both together 10% under
LP_OWN_MW := 17.465
LP_TILE_MW := 6.762
LP_LOGIC_MW := 64.405

.PHONY: lp-checks check-flat_timing-lp check-dropin-lp check-power_share-lp check-logic_power check-logic_power-fault

lp-checks:
	@mkdir -p $(LP_CHECKS_DIR) && rm -f $(LP_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory checks $(LP_CHECK_LAYOUT) || echo checks >> $(LP_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-flat_timing-lp || echo flat_timing >> $(LP_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-dropin-lp || echo dropin >> $(LP_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-power_share-lp || echo power_share >> $(LP_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-logic_power || echo logic_power >> $(LP_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory lp-floorplan-checks || echo floorplan >> $(LP_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory trace-compare || echo trace >> $(LP_CHECKS_DIR)/failed
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory lp-holds-forced-high || echo holds-forced-high >> $(LP_CHECKS_DIR)/failed
	@if [ -s $(LP_CHECKS_DIR)/failed ]; then echo "lp-checks: failed in $$(cat $(LP_CHECKS_DIR)/failed | xargs)"; exit 1; fi
	@echo "lp-checks: PASS"

check-flat_timing-lp:
	@$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory check-flat_timing CHECKS_DIR=$(LP_CHECKS_DIR) \
	  FLAT_TOP_NETLIST=$(LP_TOP)/6_final.v FLAT_TOP_SPEF=$(LP_TOP)/6_final.spef \
	  FLAT_TILE_NETLIST=$(LP_TILE)/6_final.v FLAT_TILE_SPEF=$(LP_TILE)/6_final.spef \
	  FLAT_FUNC_SDC=constraints/gemm_func.sdc FLAT_SHIFT_SDC=constraints/gemm_shift.sdc FLAT_PERIOD=889 \
	  FLAT_SKEW_LIMIT=90 FLAT_LATE_LIMIT=25 FLAT_INSERTION_LIMIT=595 FLAT_LEAD_WINDOW='55 65'

# release 1.2's abstract and DEF are read from release 1.2's build, which make builds first
check-dropin-lp: build/gemm_eco/gemm.lef build/gemm_eco/6_final.def $(LP_TOP)/gemm.lef $(LP_TOP)/6_final.def
	@$(call dropin,build/gemm_eco/gemm.lef,build/gemm_eco/6_final.def,$(LP_TOP)/gemm.lef,$(LP_TOP)/6_final.def,$(LP_CHECKS_DIR)/dropin)

check-power_share-lp:
	@$(call power_share,build/signoff/gemm_lp,signoff/gemm_lp.toml,build/signoff/gemm_tile_lp/report.json,$(LP_OWN_MW),$(LP_TILE_MW))

logic_power = python3 flow/checks/logic_power.py $(1) --config $(2) --tile-report $(3) --limit $(4)

check-logic_power:
	@$(call logic_power,build/signoff/gemm_lp,signoff/gemm_lp.toml,build/signoff/gemm_tile_lp/report.json,$(LP_LOGIC_MW))

# release 1.2's report passes at its own 71.561 mW and must fail at release 1.4's limit
check-logic_power-fault:
	@$(call logic_power,build/signoff/gemm_eco,signoff/gemm_eco.toml,build/signoff/gemm_tile/report.json,71.562); \
	  if [ $$? -ne 0 ]; then echo "check-logic_power-fault: FAIL, release 1.2 did not pass at 71.562 mW"; exit 1; fi
	@$(call logic_power,build/signoff/gemm_eco,signoff/gemm_eco.toml,build/signoff/gemm_tile/report.json,$(LP_LOGIC_MW)); \
	  status=$$?; if [ $$status -eq 1 ]; then \
	    echo "check-logic_power-fault: PASS, release 1.2 fails at $(LP_LOGIC_MW) mW"; \
	  else echo "check-logic_power-fault: FAIL, release 1.2 did not fail at $(LP_LOGIC_MW) mW (exit $$status)"; exit 1; fi

# floorplan and scan checks of release 1.4's placed and finished levels
.PHONY: lp-floorplan-checks
lp-floorplan-checks: $(LP_TILE)/checks.passed $(LP_TILE)/final_checks.passed $(LP_TOP)/3_place.def
	cd $(LP_FLOW) && $(lp_top_settings) TOP_DEF=$(abspath $(LP_TOP))/3_place.def $(PNR) -no_splash \
	  -threads $(TOP_THREADS) -exit flow/top_checks.tcl

# release 1.4 to GDS with its sign-off, beside the released chain and the grade in make signoff
# Both levels' design files name release 1.4's copy of the sources, so the copy comes first, and release
# 1.1's files that the top's synthesis reads are never remade here.
.PHONY: signoff-lp
signoff-lp:
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(GRADE_READS_RELEASED) lp-source lp-tile-final
	$(SIGNOFF_RUN) signoff/gemm_tile_lp.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) || echo gemm_tile_lp >> $(SIGNOFF_FAILED)
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(GRADE_READS_RELEASED) lp-synth lp-top-final
	$(SIGNOFF_RUN) signoff/gemm_lp.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) || echo gemm_lp >> $(SIGNOFF_FAILED)
