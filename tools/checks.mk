# simulator recipes of the project's own checks

# $(call simulate_rtl,FILE_LIST,TOP,SEED,LOG,PLUSARGS)
define simulate_rtl
poppy sim -f $(1) --top $(2) --seed $(3) --threads $(CHECK_THREADS) --timescale 1ns/1ps $(5) > $(4) 2>&1
endef

# $(call simulate_cells,FILE_LIST,TOP,SEED,LOG)
# the netlist runs at zero delay, so the cells' specify blocks stay out
define simulate_cells
poppy sim -f $(1) --top $(2) --seed $(3) --threads $(CHECK_THREADS) -nospecify > $(4) 2>&1
endef
