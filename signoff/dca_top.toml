include = ["signoff/dca_top.limits.toml", "signoff/dca_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/dca_top/synth/dca_top.v"
def = "build/dca_top/final/dca_top.def"
gds = "build/dca_top/final/dca_top.gds"

# PARTITION
# The bank partition, hardened once and placed four times. Its views come from its own routed run,
# each corner written in a session of its own.
[[macro]]
name = "dca_bank"
lef = "build/dca_bank/views/dca_bank.lef"
gds = "build/dca_bank/final/dca_bank.gds"
lib = { slow = "build/dca_bank/views/dca_bank_SS.lib", typical = "build/dca_bank/views/dca_bank_TT.lib", fast = "build/dca_bank/views/dca_bank_FF.lib" }
