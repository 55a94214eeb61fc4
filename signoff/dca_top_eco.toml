include = ["signoff/dca_top.limits.toml", "signoff/dca_top.common.toml"]
design = "build/eco/design.json"
patience = 3

# The ECO'd top of release 1.2: the routed top of release 1.1 with WRITE_COUNT's event narrowed to the
# beats that carry strobes. The patched RTL's synthesis is the netlist that the layout is proved against.
[files]
synth = "build/eco/synth/dca_top.v"
def = "build/dca_top_eco/final/dca_top.def"
gds = "build/dca_top_eco/final/dca_top.gds"

# PARTITION
# The bank partition, hardened once and placed four times. Its views come from its own routed run,
# each corner written in a session of its own.
[[macro]]
name = "dca_bank"
lef = "build/dca_bank/views/dca_bank.lef"
gds = "build/dca_bank/final/dca_bank.gds"
lib = { slow = "build/dca_bank/views/dca_bank_SS.lib", typical = "build/dca_bank/views/dca_bank_TT.lib", fast = "build/dca_bank/views/dca_bank_FF.lib" }

# FROZEN
# The ECO starts from release 1.1's final top. Its gates and hold buffers take the places of fill
# cells of their own width, which the check does not count as start cells, so nothing is excepted.
[frozen]
start = "build/dca_top/final/dca_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# M8 and M9 carry only the power grid, which the ECO leaves as it is.
layers = ["M8", "M9"]

# GOALS
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The nets routed again are recorded, and each is explained in the run's record.
[[goal]]
figure = "nets_rerouted"

# FAULTS
# The patched RTL with the strobe flag held high, so that WRITE_COUNT counts beats with all strobes
# low as release 1.1 did. The patched bench must fail there.
[[fault]]
name = "write_count_counts_unstrobed_beats"
build = 'perl -pi -e "s/assign w_beat_strobed = .*;/assign w_beat_strobed = 1\x27b1;/" build/eco/src/rtl/dca_axi_slave.sv && grep -q "w_beat_strobed = 1.b1;" build/eco/src/rtl/dca_axi_slave.sv'
fails = "bench"
