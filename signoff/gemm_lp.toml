include = "signoff/gemm_lp.limits.toml"
design = "designs/gemm_lp.json"
patience = 4

[files]
synth = "build/gemm_lp/synth/gemm.v"
def = "build/gemm_lp/6_final.def"
gds = "build/gemm_lp/6_final.gds"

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
lef = "build/gemm_tile_lp/gemm_tile.lef"
gds = "build/gemm_tile_lp/6_final.gds"
lib = { slow = "build/gemm_tile_lp/gemm_tile_slow.lib", typical = "build/gemm_tile_lp/gemm_tile_typical.lib", fast = "build/gemm_tile_lp/gemm_tile_fast.lib" }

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

# faults of release 1.4's revision value, planted in the patched copy
[[fault]]
name = "revision_bit_2_lost"
build = '''perl -0pi -e "s/REVISION = 16'h0104/REVISION = 16'h0100/ or die" build/gemm_lp/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_bit_0_set"
build = '''perl -0pi -e "s/REVISION = 16'h0104/REVISION = 16'h0105/ or die" build/gemm_lp/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_bit_8_lost"
build = '''perl -0pi -e "s/REVISION = 16'h0104/REVISION = 16'h0004/ or die" build/gemm_lp/src/rtl/gemm_pkg.sv'''
fails = "bench"

[[fault]]
name = "revision_bit_9_set"
build = '''perl -0pi -e "s/REVISION = 16'h0104/REVISION = 16'h0304/ or die" build/gemm_lp/src/rtl/gemm_pkg.sv'''
fails = "bench"

# data holds of release 1.4, each forced low
[[fault]]
name = "operand_word_never_taken"
build = '''perl -0pi -e "s/if \(op_tvalid & op_tready\) begin/if (1'b0) begin/ or die" build/gemm_lp/src/rtl/gemm_load.sv'''
fails = "bench"

[[fault]]
name = "raw_write_word_never_taken"
build = '''perl -0pi -e "s/if \(accepted\) begin\n      raw_wdata/if (1'b0) begin\n      raw_wdata/ or die" build/gemm_lp/src/rtl/gemm_load.sv'''
fails = "bench"
