include = ["signoff/dca_top.limits.toml", "signoff/dca_top.common.toml"]
design = "design.json"
patience = 3

# The top with spare-cell clusters in its base layers, on the partition with spare cells. Its logic is
# the top's routed start's, proved against the same synthesis.
[files]
synth = "build/dca_top/synth/dca_top.v"
def = "build/dca_top_spare/final/dca_top.def"
gds = "build/dca_top_spare/final/dca_top.gds"

# PARTITION
# The partition with its own spare cells. Its abstract and pins are those of its start.
[[macro]]
name = "dca_bank"
lef = "build/dca_bank_spare/views/dca_bank.lef"
gds = "build/dca_bank_spare/final/dca_bank.gds"
lib = { slow = "build/dca_bank_spare/views/dca_bank_SS.lib", typical = "build/dca_bank_spare/views/dca_bank_TT.lib", fast = "build/dca_bank_spare/views/dca_bank_FF.lib" }

# FROZEN
# The spare stage adds cells, routes their tie nets and pads the hold ends that it moved under the
# margin. The spare flops' clock pins are tied, and the check counts each added flop as a change of
# the tree, so the exception covers them too. M8 and M9 carry only the power grid.
[frozen]
start = "build/dca_top/final/dca_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M8", "M9"]
except = ["spare_*"]
reason = "spare cells and their tie cells are new, drive nothing and are all named spare_; every other cell and connection is the routed start's"

# GOALS
# 29 clusters of 20 spare cells and 3 tie cells (667), and at most 20 delay cells for hold ends that
# the stage moves under its margin.
[[goal]]
figure = "cells_added"
max = 687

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
