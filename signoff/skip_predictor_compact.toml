# ----------------------------------------------------------------------------
# skip_predictor_compact.toml
# Sign-off configuration of the compact derivative top
# ----------------------------------------------------------------------------

# The specification's limits and the settings of the released top, with this
# outline's layout, bump sites and die area
include  = ["signoff/skip_predictor.limits.toml", "signoff/skip_predictor.common.toml",
            "signoff/skip_predictor_compact.power.toml"]

design   = "designs/skip_predictor.json"

[files]
synth = "build/top/synth/skip_predictor.v"
def   = "build/top_compact/final/skip_predictor.def"
gds   = "build/top_compact/final/skip_predictor.gds"

# The planned box of the compact outline (Skip Predictor Specification,
# section 8.5), 367.200 x 380.160 um
[[goal]]
figure = "die_area_um2"
max = 139595
