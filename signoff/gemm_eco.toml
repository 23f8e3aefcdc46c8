include = "signoff/gemm.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/gemm_eco/synth/gemm.v"
def = "build/gemm_eco/6_final.def"
gds = "build/gemm_eco/6_final.gds"

# metal-only change of the finished top of release 1.1
[frozen]
start = "build/gemm/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9", "V7", "V8"]
reason = "release 1.2 adds the REVISION register on spare gates, wired on M1 to M4 only, under the chip's M7 buses and the supply straps"

[[mode]]
name = "func"
sdc = ["constraints/gemm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "gemm_tile"
lef = "build/gemm_tile/gemm_tile.lef"
gds = "build/gemm_tile/6_final.gds"
lib = { slow = "build/gemm_tile/gemm_tile_slow.lib", typical = "build/gemm_tile/gemm_tile_typical.lib", fast = "build/gemm_tile/gemm_tile_fast.lib" }

# scan ports: inside the functional cycle in func, the ring's budget in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# streams in shift: both clocks run at 10 ns
[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in*", "ring_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains stitched after global placement"

# crossings of the top's own logic
[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring.clear_request", "u_top_ring.parity_test_bit", "u_top_ring.u_status.acknowledge", "u_top_ring.u_status.sticky"]
reason = "single-bit levels into the two-flop synchronizers of gemm_sync: the parity test bit and the clear request into clk, the sticky status and the clear acknowledge into ring_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta"]
reason = "the core reset is asserted and released asynchronously at the port and synchronized by two flops before it resets the clk domain synchronously"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_top_ring.u_reset_sync.meta"]
reason = "the ring reset is asserted and released asynchronously at the port and synchronized by two flops before it resets the ring_clk domain synchronously"

# no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# faults of the revision register of release 1.2, planted in the patched copy
[[fault]]
name = "revision_bit_8_lost"
build = '''perl -0pi -e "s/REVISION = 16'h0102/REVISION = 16'h0002/ or die" build/gemm_eco/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_bit_1_lost"
build = '''perl -0pi -e "s/REVISION = 16'h0102/REVISION = 16'h0100/ or die" build/gemm_eco/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_bit_0_set"
build = '''perl -0pi -e "s/REVISION = 16'h0102/REVISION = 16'h0103/ or die" build/gemm_eco/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_bit_9_set"
build = '''perl -0pi -e "s/REVISION = 16'h0102/REVISION = 16'h0302/ or die" build/gemm_eco/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_address_bit_0"
build = '''perl -0pi -e "s/TOP_REVISION = 4'h4/TOP_REVISION = 4'h5/ or die" build/gemm_eco/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_address_bit_1"
build = '''perl -0pi -e "s/TOP_REVISION = 4'h4/TOP_REVISION = 4'h6/ or die" build/gemm_eco/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_address_bit_2"
build = '''perl -0pi -e "s/TOP_REVISION = 4'h4/TOP_REVISION = 4'h0/ or die" build/gemm_eco/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_address_bit_3"
build = '''perl -0pi -e "s/TOP_REVISION = 4'h4/TOP_REVISION = 4'hC/ or die" build/gemm_eco/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_decode_without_bit_0"
build = '''perl -0pi -e "s/TOP_REVISION: read_data/TOP_REVISION, 4'h5: read_data/ or die" build/gemm_eco/src/rtl/gemm_top_ring.sv'''
fails = "bench"

[[fault]]
name = "revision_decode_without_bit_1"
build = '''perl -0pi -e "s/TOP_REVISION: read_data/TOP_REVISION, 4'h6: read_data/ or die" build/gemm_eco/src/rtl/gemm_top_ring.sv'''
fails = "bench"

[[fault]]
name = "revision_decode_without_bit_3"
build = '''perl -0pi -e "s/TOP_REVISION: read_data/TOP_REVISION, 4'hC: read_data/ or die" build/gemm_eco/src/rtl/gemm_top_ring.sv'''
fails = "bench"

[[fault]]
name = "revision_without_access"
build = '''perl -0pi -e "s/(logic \[2:0\] status;)/\1\n  logic [RING_WIDTH-1:0] node_data;/ or die; s/\.out_data\(row0_ring_data\)/.out_data(node_data)/ or die; s/(  \/\/ exit register)/  assign row0_ring_data = node_data | (access_address == TOP_REVISION ? REVISION : 16'h0);\n\n\1/ or die" build/gemm_eco/src/rtl/gemm_top_ring.sv'''
fails = "bench"

[[fault]]
name = "revision_on_every_data_flit"
build = '''perl -0pi -e "s/(logic \[2:0\] status;)/\1\n  logic [RING_WIDTH-1:0] node_data;/ or die; s/\.out_data\(row0_ring_data\)/.out_data(node_data)/ or die; s/(  \/\/ exit register)/  assign row0_ring_data = node_data | (u_node.data_phase && access_address == TOP_REVISION ? REVISION : 16'h0);\n\n\1/ or die" build/gemm_eco/src/rtl/gemm_top_ring.sv'''
fails = "bench"

[[fault]]
name = "revision_write_answered_with_data"
build = '''perl -0pi -e "s/TOP_REVISION: read_data = REVISION;/TOP_REVISION: read_data = access_write ? access_data : REVISION;/ or die" build/gemm_eco/src/rtl/gemm_top_ring.sv'''
fails = "bench"

[[fault]]
name = "revision_write_answered_with_zero"
build = '''perl -0pi -e "s/TOP_REVISION: read_data = REVISION;/TOP_REVISION: read_data = access_write ? 16'h0 : REVISION;/ or die" build/gemm_eco/src/rtl/gemm_top_ring.sv'''
fails = "bench"

[[fault]]
name = "revision_write_stored"
build = '''perl -0pi -e "s/(logic \[2:0\] status;)/\1\n  logic [RING_WIDTH-1:0] revision_held;/ or die; s/(  \/\/ status and configuration crossings)/  always_ff \@(posedge ring_clk)\n    if (ring_rst)\n      revision_held <= REVISION;\n    else if (access & access_write & (access_address == TOP_REVISION))\n      revision_held <= access_data;\n\n\1/ or die; s/TOP_REVISION: read_data = REVISION;/TOP_REVISION: read_data = revision_held;/ or die" build/gemm_eco/src/rtl/gemm_top_ring.sv'''
fails = "bench"
