# The router's extraction was seen to differ from the sign-off's by up to 8 ps of hold on single
# paths (long clock wires 40% slower at sign-off), so the ECO judges hold on this extraction of the
# DEF, by the open tool and the platform's rules.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
# The platform's via resistances are in the Liberty's units (kOhm), which one library sets.
read_liberty $::env(ECO_UNITS_LIB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
