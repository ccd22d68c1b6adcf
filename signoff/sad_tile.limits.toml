# ----------------------------------------------------------------------------
# sad_tile.limits.toml
# Sign-off limits of the SAD tile partition
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"
cells = 48000                       # twice the tile's 24,000-cell estimate

[limits]
ir_drop_pct = 1.0                   # the tile's share of the 3% per rail

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline fixed at RTL freeze: 61.992 x 82.080 um at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 5089
