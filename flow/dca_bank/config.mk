# DESIGN
export DESIGN_NAME = dca_bank
export DESIGN_NICKNAME = dca_bank
export PLATFORM = asap7
export PLATFORM_DIR = $(BANK_PLATFORM_DIR)
export SYNTH_NETLIST_FILES = $(BANK_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/dca_bank.func.sdc
export PRE_SYNTH_TCL = $(BANK_FLOW_DIR)/flow_constraints.tcl

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export BANK_MACROS = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(BANK_PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(BANK_PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_MACRO_LIBS)

# FLOORPLAN
include $(BANK_FLOW_DIR)/floorplan.mk
include $(BANK_OUTLINE)
export BANK_PIN_LAYER = M3
export BANK_PIN_TRACKS = 1
export BANK_PIN_CORNER_GAP = 2.0
export BANK_PIN_ROOM_DEPTH = 8.1
export BANK_PIN_ROOM_WEST = 10.0
export BANK_PIN_ROOM_DENSITY = 25
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(BANK_FLOW_DIR)/tapcell.tcl

# POWER GRID
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl
export BANK_STRAP_WIDTH = 0.312
export BANK_STRAP_SPACING = 0.096
export BANK_STRAP_PITCH = 5.4
export BANK_STRAP_OFFSET = 0.3
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pin_edge_vias.tcl
export PIN_EDGE_VIA_CLEARANCE = 0.3

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.50
export BANK_SCAN_BAND = 5.4
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/scan_stitch.tcl
export BANK_PORT_BUFFER = BUFx2_ASAP7_75t_R

# CLOCK TREE, ROUTING AND FINISHING
# These settings sit apart so that a change to them restarts the flow after placement.
include $(BANK_FLOW_DIR)/route.mk
