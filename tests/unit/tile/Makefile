ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/tile/unit
THREADS := 2

SOURCES := \
	$(ROOT)/rtl/gemm_pkg.sv \
	$(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.v \
	$(ROOT)/rtl/gemm_sync.sv \
	$(ROOT)/rtl/gemm_clock_gate.sv \
	$(ROOT)/rtl/gemm_status.sv \
	$(ROOT)/rtl/gemm_ring_node.sv \
	$(ROOT)/rtl/gemm_tile_ring.sv \
	$(ROOT)/rtl/gemm_top_ring.sv \
	$(ROOT)/rtl/gemm_mac_cell.sv \
	$(ROOT)/rtl/gemm_tile.sv

.PHONY: run clean

BENCHES := tile_tb top_ring_tb

run: $(addprefix $(BUILD)/,$(addsuffix .bin,$(BENCHES)))
	$(BUILD)/tile_tb.bin +seed=1
	$(BUILD)/tile_tb.bin +seed=2
	$(BUILD)/top_ring_tb.bin

$(BUILD)/%.bin: $(SOURCES) %.sv
	mkdir -p $(BUILD)/$*
	verilator --binary --timing --timescale 1ns/1ps -Wno-UNOPTFLAT -j $(THREADS) --top-module $* --Mdir $(BUILD)/$* \
		-o $(BUILD)/$*.bin $(SOURCES) $*.sv

clean:
	rm -rf $(BUILD)
