# ----------------------------------------------------------------------------
# skip_predictor.common.toml
# Sign-off settings of the top that do not depend on its outline or grade
# ----------------------------------------------------------------------------

# The design file stands in the grade's own configuration.
patience = 4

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

# The stitching joins each tile's scan_in pins to the top's chains, where the
# synthesized netlist ties them low. In the functional mode a tile reads
# scan_in only under its own scan_en, which the top holds low with the top's,
# so the pins are held at 0 in both netlists for the comparison.
[[inserted]]
hold   = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement, through the tiles' own chains, whose scan_in pins are unread while scan_en is low"

# ---------------------------------------------------------------------------
# Inputs that the interface ignores
# ---------------------------------------------------------------------------

# Skip Predictor Interface: the block counts beats from the descriptor and
# does not check pix_tlast (section 5); descriptor bits 7, 15 and 31:20 are
# reserved and ignored (section 4); check result bits 15:3 are ignored
# (section 8); paddr[1:0] is ignored (section 11). Bit 0
# of each predictor component cannot change q(v) = floor((v + 2) / 4)
# (section 3.1), so pred_x[0] and pred_y[0], descriptor bits 32 and 48, have
# no load either.
[[allow]]
what   = "unread_input"
names  = [
    "pix_tlast",
    "chk_data[3]", "chk_data[4]", "chk_data[5]", "chk_data[6]", "chk_data[7]", "chk_data[8]", "chk_data[9]",
    "chk_data[10]", "chk_data[11]", "chk_data[12]", "chk_data[13]", "chk_data[14]", "chk_data[15]",
    "desc_data[7]", "desc_data[15]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]",
    "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]",
    "desc_data[30]", "desc_data[31]",
    "desc_data[32]", "desc_data[48]",
    "paddr[0]", "paddr[1]",
]
reason = "inputs that the interface ignores, or whose value cannot change the result"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# The register file's values reach the core, and the threshold controller's
# statistics the register file, by four-phase handshakes: the request and the
# acknowledge each cross through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_skip_control.u_config_crossing.request", "u_skip_control.u_config_crossing.acknowledge",
          "u_skip_control.u_status_crossing.request", "u_skip_control.u_status_crossing.acknowledge"]
reason = "handshake request and acknowledge between clk and pclk, each through a two-flop synchronizer"

# The held bundle stands still from the request until the acknowledge
# returns, and is taken only in the cycle that the synchronized request
# first shows.
[[crossing]]
scheme = "qualified"
from   = ["u_skip_control.u_config_crossing.held"]
to     = ["u_skip_control.u_config_crossing.bundle"]
reason = "configuration bundle held in pclk and captured in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_skip_control.u_status_crossing.held"]
to     = ["u_skip_control.u_status_crossing.status"]
reason = "statistics held in clk and captured in pclk on the synchronized request"

# Each reset is asserted asynchronously and released through its own
# synchronizer; the entries hold in the functional mode.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.stage_first"]
reason = "core reset pin, released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_apb_reset.u_sync.stage_first"]
reason = "APB reset pin, released through the register file's reset synchronizer"
