include = ["signoff/dca_top.limits.toml", "signoff/dca_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/dca_top/synth/dca_top.v"
def = "build/dca_top/final/dca_top.def"
gds = "build/dca_top/final/dca_top.gds"
