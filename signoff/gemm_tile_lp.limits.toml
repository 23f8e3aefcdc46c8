# gemm_tile_lp: one MAC tile of release 1.4, hardened once and placed eight times in the top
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
period_ns = 0.889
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

# release 1.0's width of 43.848 um; a changed tile RTL may change the height at 60% start, by 5% at most
[[goal]]
figure = "die_area_um2"
max = 3929

# not above release 1.2's tile
[[goal]]
figure = "power_mw"
max = 6.762
