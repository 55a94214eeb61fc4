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

# ROOM IN FRONT OF THE PIN GROUPS
# Every M3 track of a partition's pin group carries a pin, so the wires leave each group on M3 and
# turn in the band rows in front of it. Those rows carry no cells, and the rows behind them are kept
# at a quarter of their sites during global placement. With only that soft limit, the repair's slew
# buffers on the partitions' outputs and the fill bus were legalized into the rows in front of the
# south groups (about 7,000 in 55 x 20 um), and detailed routing gave up with 75,397 violations
# there (run r20).
set clear_depth [expr { round($::env(TOP_PIN_CLEAR_DEPTH) * $dbu) }]
set room_depth [expr { round($::env(TOP_PIN_ROOM_DEPTH) * $dbu) }]
set room_side [expr { round($::env(TOP_PIN_ROOM_SIDE) * $dbu) }]
set clear_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dca_bank" } {
    continue
  }
  set pin_low [$die xMax]
  set pin_high [$die xMin]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin_low [expr { min($pin_low, [[$iterm getBBox] xMin]) }]
      set pin_high [expr { max($pin_high, [[$iterm getBBox] xMax]) }]
    }
  }
  set x_low [expr { $pin_low - $room_side }]
  set x_high [expr { $pin_high + $room_side }]
  set box [$inst getBBox]
  if { [$box yMin] == [$die yMin] } {
    lappend clear_boxes [list $x_low $band_low $x_high [expr { $band_low + $clear_depth }]]
    set room [list $x_low [expr { $band_low + $clear_depth }] $x_high [expr { $band_low + $room_depth }]]
  } else {
    lappend clear_boxes [list $x_low [expr { $band_high - $clear_depth }] $x_high $band_high]
    set room [list $x_low [expr { $band_high - $room_depth }] $x_high [expr { $band_high - $clear_depth }]]
  }
  set blockage [odb::dbBlockage_create $block {*}$room]
  $blockage setMaxDensity $::env(TOP_PIN_ROOM_DENSITY)
  $blockage setSoft
}

# Each row that crosses a clear box keeps only its parts outside the box.
set split 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach clear $clear_boxes {
    lassign $clear x0 y0 x1 y1
    if { [$box yMin] >= $y1 || [$box yMax] <= $y0 } {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if { $low < $x0 } {
        lappend kept [list $low [expr { min($high, $x0) }]]
      }
      if { $high > $x1 } {
        lappend kept [list [expr { max($low, $x1) }] $high]
      }
    }
    set pieces $kept
  }
  if { [llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]] } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece low high
    set first [expr { $origin_x + (($low - $origin_x + $site_width - 1) / $site_width) * $site_width }]
    set sites [expr { ($high - $first) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block "${name}_$part" $site $first $origin_y $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
  incr split
}
puts [format "pin groups: no rows within %.2f um in front of each, %d rows split; at most %d%% of the sites to %.2f um" \
  $::env(TOP_PIN_CLEAR_DEPTH) $split $::env(TOP_PIN_ROOM_DENSITY) $::env(TOP_PIN_ROOM_DEPTH)]

# PINS
source [file join [file dirname [info script]] pins.tcl]
