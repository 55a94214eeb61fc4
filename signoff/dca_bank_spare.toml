include = ["signoff/dca_bank.limits.toml", "signoff/dca_bank.common.toml"]
design = "designs/dca_bank.json"

# The routed partition with spare-cell clusters in its base layers. Its logic is the routed start's,
# so the netlist is proved against the same synthesis.
[files]
synth = "build/dca_bank/synth/dca_bank.v"
def = "build/dca_bank_spare/final/dca_bank.def"
gds = "build/dca_bank_spare/final/dca_bank.gds"

# FROZEN
# The spare stage adds cells and routes their tie nets and nothing else. The spare flops' clock
# pins are tied, and the check counts each added flop as a change of the tree, so the exception
# covers them too. No layer of the partition carries power alone: the M1 and M2 rails and the M5
# straps share their layers with signal wires, which the router moves to make way for the tie
# nets, so no layer is kept here and make bank-spare-grid-check compares the supply nets' wiring.
[frozen]
start = "build/dca_bank/final/dca_bank.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare cells and their tie cells are new, drive nothing and are all named spare_; every other cell and connection is the routed start's"

# GOALS
# Eight clusters of 20 spare cells and 3 tie cells (184), and at most 20 delay cells for hold ends
# that the stage moves under its margin.
[[goal]]
figure = "cells_added"
max = 204

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Every rerouted net is traced in the run's record.
[[goal]]
figure = "nets_rerouted"
