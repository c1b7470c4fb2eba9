# ---------------------------------------------------------------------------
# swd_part.toml  Sign-off configuration of the decoder partition
# ---------------------------------------------------------------------------
include = "signoff/swd_part.limits.toml"
design  = "designs/swd_part.json"

[files]
synth = "build/swd_part/synth/swd_part.v"
def   = "build/swd_part/6_final.def"
gds   = "build/swd_part/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/swd_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swd_part_shift.sdc"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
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
