# Floorplan rules shared by the outline derivation and the flow's floorplan scripts (um, percent).
export BANK_UTILIZATION = 54
export BANK_DATA_CHANNEL = 8.64
export BANK_PAIR_GAP = 2.16
export BANK_EDGE_GAP = 2.16
export BANK_REGISTER_BAND = 10.8
export BANK_CORE_MARGIN = 1.08
