# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps feed the band. M8 and M9 cover the whole die and carry the supply to the
# partitions; the M9 straps are the top's pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M8 and M9 are as thin as the lower layers (0.4 ohm a square), so the drop between bumps is set by
# how much of them the straps cover. At 2.0 um, the widest the layers take, and 1.0 um apart, the
# limit for straps this long, each net covers a third of both layers. At 1.6 um every 8 um the
# band's centre dropped 5.3% (run r11).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.3
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Via stacks from M5 to M8 keep 0.078 um between cuts, which V6 and V7 spacing needs; pdngen's
# default arrays put them 0.034 apart. V8 needs 0.114. A stack is at most four cuts tall: one as
# tall as the M8 strap blocks 24 horizontal M6 tracks at every strap crossing, which chokes the
# band's east-west routing.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M5 strap pins join the M8 straps above them. The band's M5 straps stop a row
# halo short of the partitions: ending at the pin edge, they sat over the partitions' M5 pins, whose
# wires then had to turn on M6 inside the pin strip (43 violations and three shorts there).
define_pdn_grid -name partition -macro -cells dca_bank -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# MERGE MACROS
# Their M4 supply pins join M5 straps of their own, which reach up to M8.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name merge -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
# An SRAM draws its 1.5 mW through 0.1 um M4 pins, which one strap crossing their middle left
# 15 mV short of the band around it. Straps every 1.08 um over the macro end that.
add_pdn_stripe -grid merge -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.4
add_pdn_connect -grid merge -layers {M4 M5}
add_pdn_connect -grid merge -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
