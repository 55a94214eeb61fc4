export DESIGN_NAME     = dca_top
export DESIGN_NICKNAME = dca_top
export PLATFORM        = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

# INPUTS
export PLATFORM_DIR        ?= $(PROJECT_DIR)/build/platform/asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/dca_top/synth/dca_top.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/dca_top.func.sdc
export BANK_LEF            ?= $(PROJECT_DIR)/build/dca_bank/dca_bank.lef
export BANK_LIB            ?= $(PROJECT_DIR)/build/dca_bank/dca_bank.slow.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BANK_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(BANK_LIB)

export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL     = $(TOP_FLOW_DIR)/floorplan.tcl
# The die area set at RTL freeze is the ceiling, and the requirements give the aspect.
export TOP_DIE_AREA      = 114347
export TOP_DIE_ASPECT    = 1.40
export CHANNEL_WIDTH     = 10.8
# A trial global route after detailed placement left 940 gcell edges short of tracks with the band
# at 40% and none at 35%, because the band carries the crossbar, table and CXL buses east and west.
# With scan, the placement repair and the clock tree in, the flow's global route at 35% left 29,785
# gcell edges short on M2 to M7 (14% of the die over capacity), so the band was sized at 24%. The
# outline set then never grows, and the repairs made after release 1.3 added 1.3% of synthesized
# area (9,387 to 9,507 um2), which no longer fits at 24%. At 25% the flow's global route shows the
# same overflow as before them (717 against 780 gcell edges) and the detailed route is clean.
export BAND_UTILIZATION  = 0.25
export MERGE_CHANNEL     = 6.0
export TOP_PIN_CLEAR_DEPTH  = 4.32
export TOP_PIN_ROOM_DEPTH   = 10.8
export TOP_PIN_ROOM_SIDE    = 5.0
export TOP_PIN_ROOM_DENSITY = 25

export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7
export MIN_CLK_ROUTING_LAYER    = M4
export ROUTING_LAYER_ADJUSTMENT = 0.15
export FASTROUTE_TCL            = $(TOP_FLOW_DIR)/fastroute.tcl

# POWER GRID
export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_finish.tcl
export PIN_EDGE_VIA_CLEARANCE = 0.3
export BUMP_PITCH   = 40
export BUMP_PAD     = 16

# SCAN
# The bank's swap serves the top unchanged. The chains are stitched after global placement.
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/dca_bank/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_STRIP        = 5.4
export TOP_LOCKUP_LATCH      = DLLx1_ASAP7_75t_R
export TOP_PORT_BUFFER       = BUFx2_ASAP7_75t_R
export TOP_BANK_CHAINS      ?= $(PROJECT_DIR)/build/dca_bank/reports/asap7/dca_bank/base/scan_chains.rpt

# PLACEMENT
export PLACE_DENSITY          = 0.40
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Every functional port is registered at the edge, and its pin stands over a partition where no
# buffer can go, so port buffers would only be pulled into the band beside the port register. Only
# the inputs that meet logic get one (PRE_GLOBAL_PLACE_TCL).
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/port_buffers.tcl

# CLOCK TREE, ROUTING AND FINISHING
# These settings sit apart so that a change to them restarts the flow after placement.
include $(TOP_FLOW_DIR)/route.mk
