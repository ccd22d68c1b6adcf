# ----------------------------------------------------------------------------
# skip_predictor_fast.limits.toml
# Sign-off limits of the skip predictor top level, 1.2 GHz grade
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"
cells = 32000                       # twice the top's own 16,000-cell estimate

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail

[timing]
max_delay_ns = 0.833                # crossings and asynchronous inputs bounded by one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Core port budgets keep their share of the period: 40%, 50% and 35%
[[timing.port]]
name = ["pix_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["dec_*", "chk_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["rc_*"]
modes = ["func"]
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.292]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.292]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power of the 1.06 GHz figures, scaled to 1.2 GHz
[power]
macro_mw.fakeram_256x128 = 4.53
macro_mw.fakeram7_64x256 = 3.40
macro_mw.fakeram_256x64 = 1.70

[[goal]]
figure = "bench_cycles_per_ctu"
max = 1040

# The compact L outline of the 1.06 GHz grade: 365.904 x 375.840 um
[[goal]]
figure = "die_area_um2"
max = 137522
