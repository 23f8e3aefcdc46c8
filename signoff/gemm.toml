include = "signoff/gemm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/gemm.v"
def = "build/gemm/6_final.def"
gds = "build/gemm/6_final.gds"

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
