GRADE_CHECKS_DIR := build/checks_1200
CLEAN_DIRS += $(GRADE_CHECKS_DIR)

.PHONY: check-dropin check-dropin-fault check-power_share check-power_share-fault

# drop-in
# the grade's top abstract against release 1.2's, each with the pin order written from its LEF and DEF
DROPIN_RELEASE_LEF ?= build/gemm_eco/gemm.lef
DROPIN_RELEASE_DEF ?= build/gemm_eco/6_final.def
DROPIN_GRADE_LEF ?= build/gemm_1200/gemm.lef
DROPIN_GRADE_DEF ?= build/gemm_1200/6_final.def
DROPIN_DIR ?= $(GRADE_CHECKS_DIR)/dropin

# $(call dropin,RELEASE_LEF,RELEASE_DEF,GRADE_LEF,GRADE_DEF,FOLDER)
define dropin
mkdir -p $(5) && python3 flow/pin_order.py $(1) $(2) $(5)/release_pin_order.csv \
  && python3 flow/pin_order.py $(3) $(4) $(5)/grade_pin_order.csv \
  || { echo "dropin: FAIL, cannot run: no pin order from $(1) and $(2) or $(3) and $(4)"; exit 2; }; \
python3 flow/checks/dropin_compare.py $(1) $(3) $(5)/release_pin_order.csv $(5)/grade_pin_order.csv
endef

check-dropin:
	@$(call dropin,$(DROPIN_RELEASE_LEF),$(DROPIN_RELEASE_DEF),$(DROPIN_GRADE_LEF),$(DROPIN_GRADE_DEF),$(DROPIN_DIR))

# release 1.2 against itself must pass, and a copy with one result pin moved north by one M4 track must
# fail with that pin named
DROPIN_FAULT_DIR := $(GRADE_CHECKS_DIR)/dropin_fault
DROPIN_FAULT_PIN ?= res_tdata[100]
DROPIN_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

check-dropin-fault:
	@mkdir -p $(DROPIN_FAULT_DIR)
	@( $(call dropin,$(DROPIN_RELEASE_LEF),$(DROPIN_RELEASE_DEF),$(DROPIN_RELEASE_LEF),$(DROPIN_RELEASE_DEF),$(DROPIN_FAULT_DIR)/same) ) \
	  > $(DROPIN_FAULT_DIR)/same.log 2>&1; status=$$?; \
	  tail -n 1 $(DROPIN_FAULT_DIR)/same.log; \
	  if [ $$status -ne 0 ]; then echo "check-dropin-fault: FAIL, release 1.2 against itself did not pass"; exit 1; fi
	@python3 flow/checks/move_pin.py $(DROPIN_RELEASE_LEF) $(DROPIN_TECH_LEF) '$(DROPIN_FAULT_PIN)' $(DROPIN_FAULT_DIR)/gemm.lef
	@( $(call dropin,$(DROPIN_RELEASE_LEF),$(DROPIN_RELEASE_DEF),$(DROPIN_FAULT_DIR)/gemm.lef,$(DROPIN_RELEASE_DEF),$(DROPIN_FAULT_DIR)/moved) ) \
	  > $(DROPIN_FAULT_DIR)/moved.log 2>&1; status=$$?; \
	  tail -n +2 $(DROPIN_FAULT_DIR)/moved.log; \
	  if [ $$status -eq 1 ] && grep '^dropin: FAIL' $(DROPIN_FAULT_DIR)/moved.log | grep -qF '$(DROPIN_FAULT_PIN)'; then \
	    echo "check-dropin-fault: PASS, the check fails on $(DROPIN_FAULT_PIN) moved by one track"; \
	  else \
	    echo "check-dropin-fault: FAIL, the check did not fail on $(DROPIN_FAULT_PIN) (exit $$status)"; exit 1; \
	  fi

# power share
# the top's own logic and each tile against their limits, from sign-off's power report of the grade's top
POWER_SHARE_REPORT ?= build/signoff/gemm_1200
POWER_SHARE_CONFIG ?= signoff/gemm_1200.toml
POWER_SHARE_TILE_REPORT ?= build/signoff/gemm_tile_1200/report.json
POWER_SHARE_OWN_MW ?= 19.6
POWER_SHARE_TILE_MW ?= 7.57

power_share = python3 flow/checks/power_share.py $(1) --config $(2) --tile-report $(3) --own-limit $(4) --tile-limit $(5)

check-power_share:
	@$(call power_share,$(POWER_SHARE_REPORT),$(POWER_SHARE_CONFIG),$(POWER_SHARE_TILE_REPORT),$(POWER_SHARE_OWN_MW),$(POWER_SHARE_TILE_MW))

# release 1.2's report passes at the grade's limits and must fail with the own logic's limit set to
# 17.0 mW, under its 17.47 mW
POWER_FAULT_REPORT ?= build/signoff/gemm_eco
POWER_FAULT_CONFIG ?= signoff/gemm_eco.toml
POWER_FAULT_TILE_REPORT ?= build/signoff/gemm_tile/report.json
POWER_FAULT_OWN_MW ?= 17.0

check-power_share-fault:
	@mkdir -p $(GRADE_CHECKS_DIR)
	@$(call power_share,$(POWER_FAULT_REPORT),$(POWER_FAULT_CONFIG),$(POWER_FAULT_TILE_REPORT),$(POWER_SHARE_OWN_MW),$(POWER_SHARE_TILE_MW)) \
	  > $(GRADE_CHECKS_DIR)/power_share_same.log 2>&1; status=$$?; \
	  tail -n 1 $(GRADE_CHECKS_DIR)/power_share_same.log; \
	  if [ $$status -ne 0 ]; then echo "check-power_share-fault: FAIL, release 1.2 did not pass"; exit 1; fi
	@$(call power_share,$(POWER_FAULT_REPORT),$(POWER_FAULT_CONFIG),$(POWER_FAULT_TILE_REPORT),$(POWER_FAULT_OWN_MW),$(POWER_SHARE_TILE_MW)) \
	  > $(GRADE_CHECKS_DIR)/power_share_fault.log 2>&1; status=$$?; \
	  tail -n 1 $(GRADE_CHECKS_DIR)/power_share_fault.log; \
	  if [ $$status -eq 1 ] && grep -q '^power_share: FAIL, own logic over its limit' $(GRADE_CHECKS_DIR)/power_share_fault.log; then \
	    echo "check-power_share-fault: PASS, the check fails with the own logic's limit at $(POWER_FAULT_OWN_MW) mW"; \
	  else \
	    echo "check-power_share-fault: FAIL, the check did not fail on the own logic (exit $$status)"; exit 1; \
	  fi
