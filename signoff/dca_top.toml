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

# The bank partition, hardened once and placed four times. Its views come from its own routed run,
# each corner written in a session of its own.
[[macro]]
name = "dca_bank"
lef = "build/dca_bank/views/dca_bank.lef"
gds = "build/dca_bank/final/dca_bank.gds"
lib = { slow = "build/dca_bank/views/dca_bank_SS.lib", typical = "build/dca_bank/views/dca_bank_TT.lib", fast = "build/dca_bank/views/dca_bank_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# A chain enters and leaves each partition through a lockup latch, since the partition clocks its
# registers later than the top's.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"
