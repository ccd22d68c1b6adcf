# ----------------------------------------------------------------------------
# skip_predictor.toml
# Sign-off configuration of the skip predictor top level
# ----------------------------------------------------------------------------

include  = "signoff/skip_predictor.limits.toml"
design   = "designs/skip_predictor.json"
patience = 4

[files]
synth = "build/top/synth/skip_predictor.v"
def   = "build/top/final/skip_predictor.def"
gds   = "build/top/final/skip_predictor.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/skip_predictor.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skip_predictor.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "sad_tile"
lef   = "build/tile/views/sad_tile.lef"
gds   = "build/tile/final/sad_tile.gds"
lib   = { slow = "build/tile/views/sad_tile_SS.lib", typical = "build/tile/views/sad_tile_TT.lib", fast = "build/tile/views/sad_tile_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = "tb/models/fakeram_256x128.sv"

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = "tb/models/fakeram7_64x256.sv"

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = "tb/models/fakeram_256x64.sv"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement"
