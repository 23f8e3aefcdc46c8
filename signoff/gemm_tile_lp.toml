include = "signoff/gemm_tile_lp.limits.toml"
design = "designs/gemm_tile_lp.json"

[files]
synth = "build/synth/gemm_tile.v"
def = "build/gemm_tile_lp/6_final.def"
gds = "build/gemm_tile_lp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile_shift.sdc"]

# seam budgets: half of the cycle after uncertainty and neighbour skew on each side
[[timing.port]]
name = "*"
input_ns = [0.0, 0.473]
output_ns = [0.0, 0.473]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# edge-to-edge hops: each tile keeps 35 ps of hold margin inside itself
[[timing.port]]
name = "drain_*"
input_ns = [-0.027, 0.473]
output_ns = [-0.027, 0.473]
optional = true

[[timing.port]]
name = "scan_*"
input_ns = [-0.027, 0.473]
output_ns = [-0.027, 0.473]
optional = true

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# memories of the top's RTL, which the bench builds around the tile
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# scan is added by the flow
[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and their chains stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.clear_request", "u_ring.enable_bit", "u_ring.u_status.acknowledge", "u_ring.u_status.sticky"]
reason = "single-bit levels into the two-flop synchronizers of gemm_sync: the enable and the clear request into clk, the sticky status and the clear acknowledge into ring_clk"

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
