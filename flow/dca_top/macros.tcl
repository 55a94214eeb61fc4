# MERGE MACRO ROW
# The nine merge macros stand upright in one row at the middle of the band's height, byte lanes 0 to
# 3 west of the byte-valid macro and 4 to 7 east of it. Each pair of lanes faces its pins (west edge
# in R0) across a shared channel, and the byte-valid macro faces west. The partitions' pin groups
# and the crossbar in front of them take the band's centre, and the CXL traffic its east half, so
# the row is centred between the west edge and the westernmost partition pin. East of the groups it
# took the band's M2 and M4 where the CXL channels and the east crossbar already meet, and global
# routing crowded the M6 over the north-east partition's pin edge at up to 221% (run r18).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set channel [expr { round($::env(MERGE_CHANNEL) * $dbu) }]
set gap [expr { round(2 * $halo_x * $dbu) }]

set valid ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  if { [regexp {u_merge(\d)} [$inst getName] -> lane] } {
    set merge($lane) $inst
  } elseif { [string match *u_valid* [$inst getName]] } {
    set valid $inst
  } else {
    utl::error FLW 5 "merge macro [$inst getName] has no byte lane"
  }
}
if { [array size merge] != 8 || $valid eq "" } {
  utl::error FLW 6 "expected eight byte-lane merge macros and one byte-valid macro"
}
set master [$valid getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Sequence from west to east: instance, orientation and the space in front of it.
set sequence [list \
  $merge(0) MY 0         $merge(1) R0 $channel \
  $merge(2) MY $gap      $merge(3) R0 $channel \
  $valid    R0 $channel \
  $merge(4) MY $gap      $merge(5) R0 $channel \
  $merge(6) MY $gap      $merge(7) R0 $channel]

set pin_west [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dca_bank" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin_west [expr { min($pin_west, [[$iterm getBBox] xMin]) }]
    }
  }
}
set row_centre [expr { ([$die xMin] + $pin_west) / 2 }]

set row_width 0
foreach { inst orient space } $sequence {
  incr row_width [expr { $space + $width }]
}
set x [expr { $row_centre - $row_width / 2 }]
set y [expr { ([$die yMax] - $height) / 2 }]
foreach { inst orient space } $sequence {
  incr x $space
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] \
    [expr { $y / double($dbu) }]] -orientation $orient
  $inst setPlacementStatus LOCKED
  incr x $width
}
set row_west [expr { $row_centre - $row_width / 2 }]
set row_east [expr { $row_centre + $row_width / 2 }]
if { $row_west < [$die xMin] || $row_east > $pin_west } {
  utl::error FLW 10 "the merge macro row does not fit between the west edge and the partition pins"
}
puts [format "merge macro row %.2f um wide at %.2f to %.2f" [expr { $row_width / double($dbu) }] \
  [expr { $row_west / double($dbu) }] [expr { $row_east / double($dbu) }]]
