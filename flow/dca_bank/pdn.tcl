# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. The M5 straps run over the whole core and are the partition's
# supply pins for the top's vias. Their width is set by the drop along a strap over a data macro.
define_pdn_grid -name core -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(BANK_STRAP_WIDTH) -spacing $::env(BANK_STRAP_SPACING) \
    -pitch $::env(BANK_STRAP_PITCH) -offset $::env(BANK_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The macros' supply pins are M4 bars across their whole width, under the core straps.
define_pdn_grid -name macros -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
