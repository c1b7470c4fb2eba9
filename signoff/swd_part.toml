# ---------------------------------------------------------------------------
# swd_part.toml  Sign-off configuration of the decoder partition
# ---------------------------------------------------------------------------
include = "signoff/swd_part.limits.toml"
design  = "designs/swd_part.json"

# The slow corner's constraint audit of 94,000 cells ran past 60 minutes.
patience = 8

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
# Port budgets
# ---------------------------------------------------------------------------
# The top registers every partition port within 40% of the period of it,
# so each side of the boundary gets 0.444 ns (constraints/swd_part.sdc).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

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

# ---------------------------------------------------------------------------
# Registers moved by synthesis
# ---------------------------------------------------------------------------
# Synthesis moves the lane array's posterior stage back onto the message
# registers (696 bits on each side have no partner by name), so the array's
# next states are judged by the random runs. The equivalence check of the
# placed netlist against the RTL proves the array as a whole.
[[retimed]]
registers = ["u_engine.u_array.*"]
reason    = "synthesis moves the lane array's posterior registers onto its message stage"
