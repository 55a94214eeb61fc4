# CLOCK TREE
# The tree is built with a bound on skew, and timing is repaired in the hook after it, once the port
# delays count from the tree's mean arrival.
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(BANK_FLOW_DIR)/clock_repair.tcl
export SCAN_ORDER_TCL = $(PROJECT_DIR)/flow/scan_order.tcl
export BANK_CLOCK_SKEW = 20
export CTS_ARGS = -max_skew $(BANK_CLOCK_SKEW) -no_inverters -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC = $(PROJECT_DIR)/constraints/dca_bank.func.sdc
# The SRAM clock pins' arrival ahead of the registers' mean at the slow corner (ps), derived in the
# plan's section on the clock tree.
export BANK_SRAM_CLOCK_OFFSET = 35

# REPAIR MARGINS (ps)
# The SRAM clock pins take the clock's 8 ps of hold uncertainty and 20 ps more, because their only
# view is typical.
export HOLD_SLACK_MARGIN = 5
export BANK_MACRO_HOLD_UNCERTAINTY = 28

# GLOBAL ROUTING
# The router's repair after global routing takes the hold options of the tools' hook.
export PRE_GLOBAL_ROUTE_TCL = $(HOLD_REPAIR_TCL)
# The kit's technology LEF has no antenna rules, so both antenna repairs find nothing as it stands.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTING
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# FINISHING
export USE_FILL = 1
export FILL_CONFIG = $(BANK_FLOW_DIR)/fill.json

# PARTITION VIEWS
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
