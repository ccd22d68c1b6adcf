# ----------------------------------------------------------------------------
# sad_tile_fast.limits.toml
# Sign-off limits of the SAD tile, 1.2 GHz grade
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"
cells = 48000                       # twice the tile's 24,000-cell estimate

[limits]
ir_drop_pct = 1.0                   # the tile's share of the 3% per rail

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# The tile's outline, as in the 1.06 GHz grade: 61.992 x 82.080 um
[[goal]]
figure = "die_area_um2"
max = 5089
