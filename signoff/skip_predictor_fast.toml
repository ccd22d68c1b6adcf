# ----------------------------------------------------------------------------
# skip_predictor_fast.toml
# Sign-off configuration of the skip predictor top, 1.2 GHz grade
# ----------------------------------------------------------------------------

# The specification's limits of the grade and the settings shared by every
# outline of the top, with the compact outline's layout and bump sites. The
# die area goal of the grade is that of the compact outline (in its limits).
include  = ["signoff/skip_predictor_fast.limits.toml", "signoff/skip_predictor.common.toml",
            "signoff/skip_predictor_compact.power.toml"]

design   = "designs/skip_predictor.json"

[files]
synth = "build/top/synth/skip_predictor.v"
def   = "build/top_compact/final/skip_predictor.def"
gds   = "build/top_compact/final/skip_predictor.gds"
