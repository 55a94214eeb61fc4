# PARTITION QUADRANTS
# Banks 0 and 1 stand north of the band, 2 and 3 south, even banks in the west column at the west
# edge and odd banks past the plain channel. Each copy faces the band with its pin edge (north in
# the abstract) and the crossbar with its pin group (east end in the abstract), so the northern
# copies are flipped about the x axis and the eastern ones about the y axis. The strip from the
# east column to the east edge is top area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set orientation(north,west) MX
set orientation(south,west) R0
set orientation(north,east) R180
set orientation(south,east) MY

# M3 TRACKS
# Every partition pin lies on M3. A copy mirrored in x keeps its pins on the top's M3 tracks only
# where its origin plus its width is twice the track offset, modulo the pitch, so the east column
# moves east by whole sites until that holds.
set m3_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
set track_origin [lindex [$m3_tracks getGridX] 0]
set track_pitch [expr { [lindex [$m3_tracks getGridX] 1] - $track_origin }]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [$site getWidth]

proc pins_on_track { inst origin pitch } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { ($x - $origin) % $pitch != 0 } {
      return 0
    }
  }
  return 1
}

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

  set x [$die xMin]
  if { $column eq "east" } {
    set channel [expr { round($::env(CHANNEL_WIDTH) * $dbu) }]
    set x [expr { (([$die xMin] + [$master getWidth] + $channel + $site_width - 1) / $site_width) * $site_width }]
  }
  set y [expr { $row eq "south" ? [$die yMin] : [$die yMax] - [$master getHeight] }]
  for { set shift 0 } { $shift < 4 } { incr shift } {
    place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] \
      [expr { $y / double($dbu) }]] -orientation $orientation($row,$column)
    if { [pins_on_track $inst $track_origin $track_pitch] } {
      break
    }
    incr x $site_width
  }
  if { ![pins_on_track $inst $track_origin $track_pitch] } {
    utl::error FLW 9 "partition [$inst getName] has pins off the M3 tracks"
  }
  $inst setPlacementStatus LOCKED

  set box [$inst getBBox]
  puts [format "%-8s %-5s %-5s %-4s at %8.3f %8.3f" [$inst getName] $row $column [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
