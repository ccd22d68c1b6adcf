# ----------------------------------------------------------------------------
# skip_predictor_boundary_flags.toml
# Sign-off configuration of the boundary flags ECO
# ----------------------------------------------------------------------------

# The specification's limits and the compact top's settings and bump sites,
# with the ECO's patched sources, its synthesis and its layout
include  = ["signoff/skip_predictor.limits.toml", "signoff/skip_predictor.common.toml",
            "signoff/skip_predictor_compact.power.toml"]

design   = "designs/skip_predictor_boundary_flags.json"

[files]
synth = "build/top_compact_boundary_flags/synth/skip_predictor.v"
def   = "build/top_compact_boundary_flags/final/skip_predictor.def"
gds   = "build/top_compact_boundary_flags/final/skip_predictor.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The ECO starts from the compact top's routed and filled database, as
# released. Only its own cells, the fillers that they replace and the nets
# that they touch may differ.
[frozen]
start  = "build/top_compact/final/skip_predictor.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "functional ECO on the routed compact top: the boundary flags of the decision record"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# The die of the compact top, 365.904 x 375.840 um
[[goal]]
figure = "die_area_um2"
min = 137521
max = 137522

[[goal]]
figure = "cells_moved"
max = 0

# The planned counts of the change (Skip Predictor Specification, section
# 13.2): two AO21 cells, the 8 nets that they touch and up to 6 neighbours
# whose wires the router moves aside at the new pins
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Each flag masked again in the built copy of the patched RTL: the bench's
# check of the flags on every record must catch it.
[[fault]]
name  = "frame_start_masked"
build = "sed -i \"s/64'hFFFF_3F7F_FF7E_FF7F/64'hFFFF_3F7F_FF7E_7F7F/\" build/top_compact_boundary_flags/source/rtl/wavefront_scheduler.sv"
fails = "bench"

[[fault]]
name  = "row_end_masked"
build = "sed -i \"s/64'hFFFF_3F7F_FF7E_FF7F/64'hFFFF_3F7F_FF3E_FF7F/\" build/top_compact_boundary_flags/source/rtl/wavefront_scheduler.sv"
fails = "bench"
