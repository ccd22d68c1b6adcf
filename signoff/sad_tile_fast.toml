# ----------------------------------------------------------------------------
# sad_tile_fast.toml
# Sign-off configuration of the SAD tile, 1.2 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/sad_tile_fast.limits.toml"
design  = "designs/sad_tile.json"

[files]
synth = "build/tile/synth/sad_tile.v"
def   = "build/tile/final/sad_tile.def"
gds   = "build/tile/final/sad_tile.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sad_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sad_tile.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every input is registered at the tile's edge and every output leaves a
# register, so the tile keeps a quarter of the period and the top the rest.
# A functional input changes no earlier than 10 ps after the registers' mean
# arrival, the least that the top delivers at FF less a margin.
# op_valid, which drives the operand gate's enable at the root of the tile's
# tree, gets 65% of the period from the top.
[[timing.port]]
name      = ["op_valid"]
modes     = ["func"]
input_ns  = [0.010, 0.541]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.010, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The stream case is the bench's longest run of random rows and CTUs.
[power]
workload = "case=stream"
