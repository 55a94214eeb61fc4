# PARTITIONS
source [file join [file dirname [info script]] partitions.tcl]

# BAND AND EAST STRIP
# The top's cells stand in the horizontal band between the partition rows and in the strip east of
# the partitions, a row halo clear of them. Beside the partitions only the strip's part of each row
# is kept, so the plain channel holds no row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set band_low [$die yMin]
set band_high [$die yMax]
set east_edge [$die xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dca_bank" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] == [$die yMin] } {
    set band_low [expr { max($band_low, [$box yMax]) }]
  } else {
    set band_high [expr { min($band_high, [$box yMin]) }]
  }
  set east_edge [expr { max($east_edge, [$box xMax]) }]
}
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set strip_low [expr { $east_edge + $halo }]

set kept 0
set cut 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $band_low && [$box yMax] <= $band_high } {
    incr kept
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set first [expr { $origin_x + (($strip_low - $origin_x + $site_width - 1) / $site_width) * $site_width }]
  set sites [expr { ([$box xMax] - $first) / $site_width }]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $first $origin_y $orient HORIZONTAL $sites $site_width
    incr cut
  } else {
    incr removed
  }
}
puts [format "band %.3f to %.3f um, %d rows kept; east strip from %.3f um, %d rows cut to it, %d removed" \
  [expr { $band_low / double($dbu) }] [expr { $band_high / double($dbu) }] $kept \
  [expr { $strip_low / double($dbu) }] $cut $removed]

# PINS
source [file join [file dirname [info script]] pins.tcl]
