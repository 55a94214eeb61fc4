# PARTITION QUADRANTS
# Banks 0 and 1 stand north of the band, 2 and 3 south, even banks in the west column. Each faces
# the band with its pin edge (north in the abstract), so the northern ones are flipped about the
# x axis. No copy is mirrored in x, because M3 tracks (0.036 um pitch) and M5 tracks (0.048 um) can
# then never both meet the pins, and place_macro refuses them (MPL-0005).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set orientation(north) MX
set orientation(south) R0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dca_bank" } {
    continue
  }
  if { ![regexp {(\d+)$} [$inst getName] -> index] } {
    utl::error FLW 2 "partition [$inst getName] has no bank number"
  }
  set master [$inst getMaster]
  set row [expr { $index < 2 ? "north" : "south" }]
  set column [expr { $index % 2 == 0 ? "west" : "east" }]

  set x [expr { $column eq "west" ? [$die xMin] : [$die xMax] - [$master getWidth] }]
  set y [expr { $row eq "south" ? [$die yMin] : [$die yMax] - [$master getHeight] }]
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] \
    [expr { $y / double($dbu) }]] -orientation $orientation($row)
  $inst setPlacementStatus LOCKED

  set box [$inst getBBox]
  puts [format "%-8s %-5s %-5s %-4s at %8.3f %8.3f" [$inst getName] $row $column [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
