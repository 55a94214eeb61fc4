include = "signoff/dca_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dca_top/synth/dca_top.v"
def = "build/dca_top/final/dca_top.def"
gds = "build/dca_top/final/dca_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dca_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dca_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The bank partition, hardened once and placed four times. Its views come from its own routed run.
[[macro]]
name = "dca_bank"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
