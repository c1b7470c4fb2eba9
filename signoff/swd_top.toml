# ---------------------------------------------------------------------------
# swd_top.toml  Sign-off configuration of the assembled block
# ---------------------------------------------------------------------------
include  = ["signoff/swd_top.limits.toml", "signoff/swd_top_power.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/swd_top/synth/swd_top.v"
def   = "build/swd_top/7_eco.def"
gds   = "build/swd_top/7_eco.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/swd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swd_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Hardened partition and PHY
# ---------------------------------------------------------------------------
[[macro]]
name = "swd_part"
lef  = "build/swd_part/views/swd_part.lef"
gds  = "build/swd_part/6_final.gds"
lib  = { slow = "build/swd_part/views/swd_part_ss.lib", typical = "build/swd_part/views/swd_part_tt.lib", fast = "build/swd_part/views/swd_part_ff.lib" }

[[macro]]
name  = "link_phy"
lef   = "views/link_phy/link_phy.lef"
lib   = { slow = "views/link_phy/link_phy_ss.lib", typical = "views/link_phy/link_phy_tt.lib", fast = "views/link_phy/link_phy_ff.lib" }
model = ["tb/swd_tb_pkg.sv", "tb/link_phy_model.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after floorplan and placement"

# ---------------------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------------------
# The bump map of the floorplan gives the feed points on M9. The flow writes
# them, and the committed copy is included above.
[[rebuilt]]
committed = "signoff/swd_top_power.toml"
built     = "build/swd_top/power_sources.toml"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_apb_sync.first_stage", "u_core_reset_sync.first_stage"]
reason = "the core reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset_sync.first_stage"]
reason = "the APB reset is asserted asynchronously and released through a synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_apb_reset_sync.reset_n"]
reason = "the bridge's core half is also reset by the APB reset, through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.acknowledge_toggle", "u_apb_bridge.echo", "u_apb_bridge.request_toggle",
          "u_apb_bridge.reset_flag", "u_apb_regs.phy_cfg_q[0]", "u_phy.status"]
reason = "bridge handshake toggles, reset flag and its echo, the link enable and the PHY status pins"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_select", "u_apb_bridge.held_basis", "u_apb_bridge.held_write",
          "u_apb_regs.dem_addr", "u_apb_regs.dem_data_hi", "u_apb_regs.dem_data_lo"]
reason = "request fields are held from the request toggle until its acknowledge, and the core half takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "the response is held from the acknowledge toggle on, and the APB half takes it on the synchronized toggle"
