include = ["signoff/dca_bank.limits.toml", "signoff/dca_bank.common.toml"]
design = "designs/dca_bank.json"

[files]
synth = "build/dca_bank/synth/dca_bank.v"
def = "build/dca_bank/final/dca_bank.def"
gds = "build/dca_bank/final/dca_bank.gds"
