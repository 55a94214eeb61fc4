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

# POWER
# The bumps' feed points on the M9 straps, 40 um apart in a checkerboard of VDD and VSS. Generated
# by flow/dca_top/bumps.tcl at the floorplan (dca_top.bumps.toml) and copied here.
[power]
sources.VDD = [["M9", 30.300, 33.090], ["M9", 22.300, 33.090], ["M9", 110.300, 33.090], ["M9", 102.300, 33.090], ["M9", 190.300, 33.090], ["M9", 182.300, 33.090], ["M9", 270.300, 33.090], ["M9", 262.300, 33.090], ["M9", 350.300, 33.090], ["M9", 342.300, 33.090], ["M9", 70.300, 73.090], ["M9", 62.300, 73.090], ["M9", 150.300, 73.090], ["M9", 142.300, 73.090], ["M9", 230.300, 73.090], ["M9", 222.300, 73.090], ["M9", 310.300, 73.090], ["M9", 302.300, 73.090], ["M9", 30.300, 113.090], ["M9", 22.300, 113.090], ["M9", 110.300, 113.090], ["M9", 102.300, 113.090], ["M9", 190.300, 113.090], ["M9", 182.300, 113.090], ["M9", 270.300, 113.090], ["M9", 262.300, 113.090], ["M9", 350.300, 113.090], ["M9", 342.300, 113.090], ["M9", 70.300, 153.090], ["M9", 62.300, 153.090], ["M9", 150.300, 153.090], ["M9", 142.300, 153.090], ["M9", 230.300, 153.090], ["M9", 222.300, 153.090], ["M9", 310.300, 153.090], ["M9", 302.300, 153.090], ["M9", 30.300, 193.090], ["M9", 22.300, 193.090], ["M9", 110.300, 193.090], ["M9", 102.300, 193.090], ["M9", 190.300, 193.090], ["M9", 182.300, 193.090], ["M9", 270.300, 193.090], ["M9", 262.300, 193.090], ["M9", 350.300, 193.090], ["M9", 342.300, 193.090], ["M9", 70.300, 233.090], ["M9", 62.300, 233.090], ["M9", 150.300, 233.090], ["M9", 142.300, 233.090], ["M9", 230.300, 233.090], ["M9", 222.300, 233.090], ["M9", 310.300, 233.090], ["M9", 302.300, 233.090], ["M9", 30.300, 273.090], ["M9", 22.300, 273.090], ["M9", 110.300, 273.090], ["M9", 102.300, 273.090], ["M9", 190.300, 273.090], ["M9", 182.300, 273.090], ["M9", 270.300, 273.090], ["M9", 262.300, 273.090], ["M9", 350.300, 273.090], ["M9", 342.300, 273.090]]
sources.VSS = [["M9", 74.300, 33.090], ["M9", 66.300, 33.090], ["M9", 154.300, 33.090], ["M9", 146.300, 33.090], ["M9", 234.300, 33.090], ["M9", 226.300, 33.090], ["M9", 314.300, 33.090], ["M9", 306.300, 33.090], ["M9", 34.300, 73.090], ["M9", 26.300, 73.090], ["M9", 114.300, 73.090], ["M9", 106.300, 73.090], ["M9", 194.300, 73.090], ["M9", 186.300, 73.090], ["M9", 274.300, 73.090], ["M9", 266.300, 73.090], ["M9", 354.300, 73.090], ["M9", 346.300, 73.090], ["M9", 74.300, 113.090], ["M9", 66.300, 113.090], ["M9", 154.300, 113.090], ["M9", 146.300, 113.090], ["M9", 234.300, 113.090], ["M9", 226.300, 113.090], ["M9", 314.300, 113.090], ["M9", 306.300, 113.090], ["M9", 34.300, 153.090], ["M9", 26.300, 153.090], ["M9", 114.300, 153.090], ["M9", 106.300, 153.090], ["M9", 194.300, 153.090], ["M9", 186.300, 153.090], ["M9", 274.300, 153.090], ["M9", 266.300, 153.090], ["M9", 354.300, 153.090], ["M9", 346.300, 153.090], ["M9", 74.300, 193.090], ["M9", 66.300, 193.090], ["M9", 154.300, 193.090], ["M9", 146.300, 193.090], ["M9", 234.300, 193.090], ["M9", 226.300, 193.090], ["M9", 314.300, 193.090], ["M9", 306.300, 193.090], ["M9", 34.300, 233.090], ["M9", 26.300, 233.090], ["M9", 114.300, 233.090], ["M9", 106.300, 233.090], ["M9", 194.300, 233.090], ["M9", 186.300, 233.090], ["M9", 274.300, 233.090], ["M9", 266.300, 233.090], ["M9", 354.300, 233.090], ["M9", 346.300, 233.090], ["M9", 74.300, 273.090], ["M9", 66.300, 273.090], ["M9", 154.300, 273.090], ["M9", 146.300, 273.090], ["M9", 234.300, 273.090], ["M9", 226.300, 273.090], ["M9", 314.300, 273.090], ["M9", 306.300, 273.090]]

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

# The slave counts each burst's beats from axi_awlen, as the interface specification states, so
# WLAST carries nothing that it needs.
[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "W beats are counted from axi_awlen; a burst whose WLAST is misplaced is outside the interface specification"

# CROSSINGS
# The ring node and the core meet through a four-phase handshake: the request and the acknowledge
# each pass a two-flop synchronizer, and the command and the answer are held stable while they are
# taken.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.u_regs.acknowledge"]
reason = "the ring-to-core request and the core-to-ring acknowledge of the handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core's reset state reaches the ring side only through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write", "u_ring.access_index", "u_ring.access_data"]
to = ["u_ring.u_regs.command_write", "u_ring.u_regs.command_index", "u_ring.u_regs.command_data"]
reason = "the command is held while the request is high and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.read_data"]
to = ["u_ring.answer_word"]
reason = "the register value is held until the acknowledge and taken under the synchronized acknowledge"
