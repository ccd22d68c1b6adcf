# ----------------------------------------------------------------------------
# skip_predictor.toml
# Sign-off configuration of the skip predictor top level
# ----------------------------------------------------------------------------

include  = ["signoff/skip_predictor.limits.toml", "signoff/skip_predictor.common.toml"]

design   = "designs/skip_predictor.json"

[files]
synth = "build/top/synth/skip_predictor.v"
def   = "build/top/final/skip_predictor.def"
gds   = "build/top/final/skip_predictor.gds"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The supply enters at bumps on a 50 um grid for each rail, the two rails'
# grids 25 um apart in both directions, each bump over a crossing of its
# rail's M8 and M9 straps. Each bump of 16 um feeds the M9 strap under it at
# three points 6 um apart.
[power]
sources.VDD = [
    ["M9", 17.58, 11.58], ["M9", 17.58, 17.58], ["M9", 17.58, 23.58], ["M9", 17.58, 61.58],
    ["M9", 17.58, 67.58], ["M9", 17.58, 73.58], ["M9", 17.58, 111.58], ["M9", 17.58, 117.58],
    ["M9", 17.58, 123.58], ["M9", 17.58, 161.58], ["M9", 17.58, 167.58], ["M9", 17.58, 173.58],
    ["M9", 17.58, 211.58], ["M9", 17.58, 217.58], ["M9", 17.58, 223.58], ["M9", 17.58, 261.58],
    ["M9", 17.58, 267.58], ["M9", 17.58, 273.58], ["M9", 17.58, 311.58], ["M9", 17.58, 317.58],
    ["M9", 17.58, 323.58], ["M9", 17.58, 361.58], ["M9", 17.58, 367.58], ["M9", 17.58, 373.58],
    ["M9", 17.58, 411.58], ["M9", 17.58, 417.58], ["M9", 17.58, 423.58], ["M9", 67.58, 11.58],
    ["M9", 67.58, 17.58], ["M9", 67.58, 23.58], ["M9", 67.58, 61.58], ["M9", 67.58, 67.58],
    ["M9", 67.58, 73.58], ["M9", 67.58, 111.58], ["M9", 67.58, 117.58], ["M9", 67.58, 123.58],
    ["M9", 67.58, 161.58], ["M9", 67.58, 167.58], ["M9", 67.58, 173.58], ["M9", 67.58, 211.58],
    ["M9", 67.58, 217.58], ["M9", 67.58, 223.58], ["M9", 67.58, 261.58], ["M9", 67.58, 267.58],
    ["M9", 67.58, 273.58], ["M9", 67.58, 311.58], ["M9", 67.58, 317.58], ["M9", 67.58, 323.58],
    ["M9", 67.58, 361.58], ["M9", 67.58, 367.58], ["M9", 67.58, 373.58], ["M9", 67.58, 411.58],
    ["M9", 67.58, 417.58], ["M9", 67.58, 423.58], ["M9", 117.58, 11.58], ["M9", 117.58, 17.58],
    ["M9", 117.58, 23.58], ["M9", 117.58, 61.58], ["M9", 117.58, 67.58], ["M9", 117.58, 73.58],
    ["M9", 117.58, 111.58], ["M9", 117.58, 117.58], ["M9", 117.58, 123.58], ["M9", 117.58, 161.58],
    ["M9", 117.58, 167.58], ["M9", 117.58, 173.58], ["M9", 117.58, 211.58], ["M9", 117.58, 217.58],
    ["M9", 117.58, 223.58], ["M9", 117.58, 261.58], ["M9", 117.58, 267.58], ["M9", 117.58, 273.58],
    ["M9", 117.58, 311.58], ["M9", 117.58, 317.58], ["M9", 117.58, 323.58], ["M9", 117.58, 361.58],
    ["M9", 117.58, 367.58], ["M9", 117.58, 373.58], ["M9", 117.58, 411.58], ["M9", 117.58, 417.58],
    ["M9", 117.58, 423.58], ["M9", 167.58, 11.58], ["M9", 167.58, 17.58], ["M9", 167.58, 23.58],
    ["M9", 167.58, 61.58], ["M9", 167.58, 67.58], ["M9", 167.58, 73.58], ["M9", 167.58, 111.58],
    ["M9", 167.58, 117.58], ["M9", 167.58, 123.58], ["M9", 167.58, 161.58], ["M9", 167.58, 167.58],
    ["M9", 167.58, 173.58], ["M9", 167.58, 211.58], ["M9", 167.58, 217.58], ["M9", 167.58, 223.58],
    ["M9", 167.58, 261.58], ["M9", 167.58, 267.58], ["M9", 167.58, 273.58], ["M9", 167.58, 311.58],
    ["M9", 167.58, 317.58], ["M9", 167.58, 323.58], ["M9", 167.58, 361.58], ["M9", 167.58, 367.58],
    ["M9", 167.58, 373.58], ["M9", 167.58, 411.58], ["M9", 167.58, 417.58], ["M9", 167.58, 423.58],
    ["M9", 217.58, 11.58], ["M9", 217.58, 17.58], ["M9", 217.58, 23.58], ["M9", 217.58, 61.58],
    ["M9", 217.58, 67.58], ["M9", 217.58, 73.58], ["M9", 217.58, 111.58], ["M9", 217.58, 117.58],
    ["M9", 217.58, 123.58], ["M9", 217.58, 161.58], ["M9", 217.58, 167.58], ["M9", 217.58, 173.58],
    ["M9", 217.58, 211.58], ["M9", 217.58, 217.58], ["M9", 217.58, 223.58], ["M9", 217.58, 261.58],
    ["M9", 217.58, 267.58], ["M9", 217.58, 273.58], ["M9", 217.58, 311.58], ["M9", 217.58, 317.58],
    ["M9", 217.58, 323.58], ["M9", 217.58, 361.58], ["M9", 217.58, 367.58], ["M9", 217.58, 373.58],
    ["M9", 217.58, 411.58], ["M9", 217.58, 417.58], ["M9", 217.58, 423.58], ["M9", 267.58, 11.58],
    ["M9", 267.58, 17.58], ["M9", 267.58, 23.58], ["M9", 267.58, 61.58], ["M9", 267.58, 67.58],
    ["M9", 267.58, 73.58], ["M9", 267.58, 111.58], ["M9", 267.58, 117.58], ["M9", 267.58, 123.58],
    ["M9", 267.58, 161.58], ["M9", 267.58, 167.58], ["M9", 267.58, 173.58], ["M9", 267.58, 211.58],
    ["M9", 267.58, 217.58], ["M9", 267.58, 223.58], ["M9", 317.58, 11.58], ["M9", 317.58, 17.58],
    ["M9", 317.58, 23.58], ["M9", 317.58, 61.58], ["M9", 317.58, 67.58], ["M9", 317.58, 73.58],
    ["M9", 317.58, 111.58], ["M9", 317.58, 117.58], ["M9", 317.58, 123.58], ["M9", 317.58, 161.58],
    ["M9", 317.58, 167.58], ["M9", 317.58, 173.58], ["M9", 317.58, 211.58], ["M9", 317.58, 217.58],
    ["M9", 317.58, 223.58], ["M9", 367.58, 11.58], ["M9", 367.58, 17.58], ["M9", 367.58, 23.58],
    ["M9", 367.58, 61.58], ["M9", 367.58, 67.58], ["M9", 367.58, 73.58], ["M9", 367.58, 111.58],
    ["M9", 367.58, 117.58], ["M9", 367.58, 123.58], ["M9", 367.58, 161.58], ["M9", 367.58, 167.58],
    ["M9", 367.58, 173.58], ["M9", 367.58, 211.58], ["M9", 367.58, 217.58], ["M9", 367.58, 223.58],
]
sources.VSS = [
    ["M9", 30.08, 24.08], ["M9", 30.08, 30.08], ["M9", 30.08, 36.08], ["M9", 30.08, 74.08],
    ["M9", 30.08, 80.08], ["M9", 30.08, 86.08], ["M9", 30.08, 124.08], ["M9", 30.08, 130.08],
    ["M9", 30.08, 136.08], ["M9", 30.08, 174.08], ["M9", 30.08, 180.08], ["M9", 30.08, 186.08],
    ["M9", 30.08, 224.08], ["M9", 30.08, 230.08], ["M9", 30.08, 236.08], ["M9", 30.08, 274.08],
    ["M9", 30.08, 280.08], ["M9", 30.08, 286.08], ["M9", 30.08, 324.08], ["M9", 30.08, 330.08],
    ["M9", 30.08, 336.08], ["M9", 30.08, 374.08], ["M9", 30.08, 380.08], ["M9", 30.08, 386.08],
    ["M9", 30.08, 424.08], ["M9", 30.08, 430.08], ["M9", 30.08, 436.08], ["M9", 80.08, 24.08],
    ["M9", 80.08, 30.08], ["M9", 80.08, 36.08], ["M9", 80.08, 74.08], ["M9", 80.08, 80.08],
    ["M9", 80.08, 86.08], ["M9", 80.08, 124.08], ["M9", 80.08, 130.08], ["M9", 80.08, 136.08],
    ["M9", 80.08, 174.08], ["M9", 80.08, 180.08], ["M9", 80.08, 186.08], ["M9", 80.08, 224.08],
    ["M9", 80.08, 230.08], ["M9", 80.08, 236.08], ["M9", 80.08, 274.08], ["M9", 80.08, 280.08],
    ["M9", 80.08, 286.08], ["M9", 80.08, 324.08], ["M9", 80.08, 330.08], ["M9", 80.08, 336.08],
    ["M9", 80.08, 374.08], ["M9", 80.08, 380.08], ["M9", 80.08, 386.08], ["M9", 80.08, 424.08],
    ["M9", 80.08, 430.08], ["M9", 80.08, 436.08], ["M9", 130.08, 24.08], ["M9", 130.08, 30.08],
    ["M9", 130.08, 36.08], ["M9", 130.08, 74.08], ["M9", 130.08, 80.08], ["M9", 130.08, 86.08],
    ["M9", 130.08, 124.08], ["M9", 130.08, 130.08], ["M9", 130.08, 136.08], ["M9", 130.08, 174.08],
    ["M9", 130.08, 180.08], ["M9", 130.08, 186.08], ["M9", 130.08, 224.08], ["M9", 130.08, 230.08],
    ["M9", 130.08, 236.08], ["M9", 130.08, 274.08], ["M9", 130.08, 280.08], ["M9", 130.08, 286.08],
    ["M9", 130.08, 324.08], ["M9", 130.08, 330.08], ["M9", 130.08, 336.08], ["M9", 130.08, 374.08],
    ["M9", 130.08, 380.08], ["M9", 130.08, 386.08], ["M9", 130.08, 424.08], ["M9", 130.08, 430.08],
    ["M9", 130.08, 436.08], ["M9", 180.08, 24.08], ["M9", 180.08, 30.08], ["M9", 180.08, 36.08],
    ["M9", 180.08, 74.08], ["M9", 180.08, 80.08], ["M9", 180.08, 86.08], ["M9", 180.08, 124.08],
    ["M9", 180.08, 130.08], ["M9", 180.08, 136.08], ["M9", 180.08, 174.08], ["M9", 180.08, 180.08],
    ["M9", 180.08, 186.08], ["M9", 180.08, 224.08], ["M9", 180.08, 230.08], ["M9", 180.08, 236.08],
    ["M9", 180.08, 274.08], ["M9", 180.08, 280.08], ["M9", 180.08, 286.08], ["M9", 180.08, 324.08],
    ["M9", 180.08, 330.08], ["M9", 180.08, 336.08], ["M9", 180.08, 374.08], ["M9", 180.08, 380.08],
    ["M9", 180.08, 386.08], ["M9", 180.08, 424.08], ["M9", 180.08, 430.08], ["M9", 180.08, 436.08],
    ["M9", 230.08, 24.08], ["M9", 230.08, 30.08], ["M9", 230.08, 36.08], ["M9", 230.08, 74.08],
    ["M9", 230.08, 80.08], ["M9", 230.08, 86.08], ["M9", 230.08, 124.08], ["M9", 230.08, 130.08],
    ["M9", 230.08, 136.08], ["M9", 230.08, 174.08], ["M9", 230.08, 180.08], ["M9", 230.08, 186.08],
    ["M9", 280.08, 24.08], ["M9", 280.08, 30.08], ["M9", 280.08, 36.08], ["M9", 280.08, 74.08],
    ["M9", 280.08, 80.08], ["M9", 280.08, 86.08], ["M9", 280.08, 124.08], ["M9", 280.08, 130.08],
    ["M9", 280.08, 136.08], ["M9", 280.08, 174.08], ["M9", 280.08, 180.08], ["M9", 280.08, 186.08],
    ["M9", 330.08, 24.08], ["M9", 330.08, 30.08], ["M9", 330.08, 36.08], ["M9", 330.08, 74.08],
    ["M9", 330.08, 80.08], ["M9", 330.08, 86.08], ["M9", 330.08, 124.08], ["M9", 330.08, 130.08],
    ["M9", 330.08, 136.08], ["M9", 330.08, 174.08], ["M9", 330.08, 180.08], ["M9", 330.08, 186.08],
]
