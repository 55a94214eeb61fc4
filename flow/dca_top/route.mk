# CORNERS
# The merge SRAMs have a typical view only, which both corners use under their own names.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_FAST_MACRO_LIB) $(BANK_FAST_LIB)

# CLOCK TREE
# The register tree is built with a bound on skew. The SRAMs join it afterwards and the partitions
# get a trunk of their own, balanced against their insertion delay, in the hook after the tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_repair.tcl
export SCAN_ORDER_TCL = $(PROJECT_DIR)/flow/scan_order.tcl
export TOP_CLOCK_SKEW = 30
export CTS_ARGS = -max_skew $(TOP_CLOCK_SKEW) -no_inverters -apply_ndr half -buf_list {$(TOP_TREE_BUFFERS)} -root_buf $(TOP_CLOCK_BUFFER) -sink_clustering_size 30 -sink_clustering_max_diameter 50
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(PROJECT_DIR)/constraints/dca_top.func.sdc
export TOP_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
# The trunk to the partitions sets the insertion delay of all five instances, since the top's own
# tree is delayed to meet it. With LVT trunk buffers the latest partition register came 601.2 ps
# after the clock port at SS (run r23), so the trunk takes the SLVT buffer.
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TOP_TREE_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export TOP_TRUNK_STEP = 90
# The partition's mean register arrival behind its clock pin at the slow corner. Its own tree report
# gives 287 ps (run r26). With the trunk balanced to 286 ps, run r23's figure, the flat timing of run
# r26 found the copies' registers 25 ps later than the top's, which cost the top's output ports that
# much hold against the mean of all five instances. The trunk is balanced to the flat figure.
export TOP_PARTITION_INSERTION = 311
export TOP_TRUNK_TOLERANCE = 15
# The merge SRAMs' clock arrival ahead of the registers' mean at the slow corner (ps), derived in
# the plan's section on the clock tree.
export TOP_SRAM_CLOCK_OFFSET = 20

# REPAIR MARGINS (ps)
export HOLD_SLACK_MARGIN = 5
export TOP_MACRO_HOLD_UNCERTAINTY = 28

# GLOBAL ROUTING
# Global routing ends with some gcell edges over capacity at the band's east half, which detailed
# routing is left to resolve; its violations are counted at the end of the route.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The repair on the global route's estimates buffered 21,000 to 34,000 nets whatever the slew margin,
# and its buffers crowded the band in front of the pin groups. Slew, load and the last timing are
# repaired once the route is extracted (ROUTE REPAIR below and in the make include).
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTE REPAIR (ps)
# Setup is repaired to 60 ps on the top's own timing, whose port delays count from the mean arrival
# at the top's registers. Across both levels that mean is 51 ps later at SS (569.6 against 518.4 ps),
# since the partitions' registers join it, so 10 ps in hand there needs 60 here. With 10 ps a CXL
# input path through five hold buffers missed flat timing by 19 ps, and with 40 ps by 6.8 ps (run
# r23). Hold keeps 5 ps at the fast corner.
export ECO_SETUP_MARGIN = 60
export ECO_HOLD_MARGIN = 5

# DETAILED ROUTING
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# FINISHING
# The SRAMs of both levels have no layout, and the partitions' GDS is merged in.
export USE_FILL = 1
export FILL_CONFIG = $(PROJECT_DIR)/flow/dca_bank/fill.json
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(BANK_GDS)
