# gemm_tile_1200: one MAC tile of the 1.2 GHz grade, hardened once and placed eight times in the top
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 per tile

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline of release 1.0: 43.848 x 85.320 um, from 60% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 3742

# energy per result at most 5% above release 1.2's: 6.762 mW x 1200 / 1125 x 1.05
[[goal]]
figure = "power_mw"
max = 7.57
