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

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The two copies of the rotation select must stay equal. Each fault breaks the
# east leg's copy alone: off by one bank in every row, or left at the previous
# CTU's value in the first row of each CTU.
[[fault]]
name  = "rotation_east_shifted"
build = "sed -i \"s/rotation_east\\[WINDOW_BANKS\\*k + b\\]  <= (((int'(search_base_bank) + k)/rotation_east[WINDOW_BANKS*k + b]  <= (((int'(search_base_bank) + k + 1)/\" rtl/search_sequencer.sv"
fails = "bench"

[[fault]]
name  = "rotation_east_stale"
build = "sed -i \"s/^\\( *\\)rotation_east\\[WINDOW_BANKS\\*k + b\\]  <=/\\1if (!(round_first \\&\\& round == '0)) rotation_east[WINDOW_BANKS*k + b]  <=/\" rtl/search_sequencer.sv"
fails = "bench"
