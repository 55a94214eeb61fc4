source $::env(SCRIPTS_DIR)/load.tcl

# The repaired route as DEF, which the open tool's extraction reads.
load_design $::env(HOLD_START_INPUT) 5_route.sdc
write_def $::env(HOLD_START_DEF)
