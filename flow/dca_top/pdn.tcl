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
# The offset keeps every M8 strap clear of the partitions' pin edges (y = 106.11 and 200.07 um), by
# about 0.18 um: at an offset of 2.0 a strap lay across the south edge, its via stacks met the pins
# there, and detailed routing left 43 violations and three shorts on M6 along that edge.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.3
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Via stacks from M5 to M8 keep 0.078 um between cuts, which V6 and V7 spacing needs; pdngen's
# default arrays put them 0.034 apart. V8 needs 0.114. A stack is at most four cuts tall: one as
# tall as the M8 strap blocks 24 horizontal M6 tracks at every strap crossing, which chokes the
# band's east-west routing.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M5 strap pins join the M8 straps above them.
define_pdn_grid -name partition -macro -cells dca_bank -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# MERGE MACROS
# Their M4 supply pins join the band's M5 straps that pass over them.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name merge -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid merge -layers {M4 M5}
