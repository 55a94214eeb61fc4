# PIN GROUPS
# AXI over the centre of the north edge on M7, CXL on M6 on the east edge around the band, the ring
# on the west edge at the band, clock, reset and scan on M7 at the south-west corner.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set band_middle [expr { $die_height / 2.0 }]

# Each pin is given on its track at the die edge, and the placer only sets it inside the edge.
suppress_message PPL 70

proc bus_bits { name first last } {
  set bits {}
  for { set i $first } { $i <= $last } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_group { names layer_name edge centre spacing } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $edge eq "north" || $edge eq "south" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]

  set first [expr { round($centre * $dbu) - ([llength $names] - 1) * $spacing * $pitch / 2 }]
  set index [expr { max(0, round(double($first - [lindex $tracks 0]) / $pitch)) }]
  foreach name $names {
    if { [$block findBTerm $name] eq "NULL" } {
      utl::error FLW 3 "port $name is not in the netlist"
    }
    set position [expr { [lindex $tracks $index] / double($dbu) }]
    switch -- $edge {
      north { set location [list $position [expr { [$die yMax] / double($dbu) }]] }
      south { set location [list $position 0.0] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $position] }
      west { set location [list 0.0 $position] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index $spacing
  }
  puts [format "%-5s %-3s %5d pins, %.1f um" $edge $layer_name [llength $names] \
    [expr { [llength $names] * $spacing * $pitch / double($dbu) }]]
}

proc other_bits { pattern taken } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [lsearch -exact $taken $name] < 0 } {
      lappend bits $name
    }
  }
  return [lsort -dictionary $bits]
}

# AXI
# Byte lanes of W and R data run west to east in the order of the merge macros, with each lane's
# strobes in its middle.
set lanes {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  set bits {}
  for { set j 0 } { $j < 64 } { incr j } {
    set bit [expr { 64 * $lane + $j }]
    lappend bits "axi_wdata\[$bit\]" "axi_rdata\[$bit\]"
    if { $j == 31 } {
      lappend bits {*}[bus_bits axi_wstrb [expr { 8 * $lane }] [expr { 8 * $lane + 7 }]]
    }
  }
  lappend lanes $bits
}
set lane_bits [concat {*}$lanes]
set axi_control [other_bits axi_* $lane_bits]
# The address, ID and handshake bits stand west of the lanes, over no partition pin group: at the
# centre, the buffers and hold cells of their inputs met the north-west partition's pins and the
# channel, and detailed routing left some 1,400 violations there. Every fourth track spreads the
# 1,250 pins over most of the edge: on every second one, the wires came down over the north
# partitions so densely that global routing overflowed where they reach the band.
set axi_order [concat $axi_control {*}$lanes]
place_group $axi_order M7 north [expr { $die_width / 2.0 }] 4

# CXL
# Host and device data interleave bit by bit, the lower half south of the band's middle, the upper
# half north of it, and the request and response fields between them at the band.
set low_data {}
set high_data {}
for { set bit 0 } { $bit < 512 } { incr bit } {
  set pair [list "cxl_h2d_data_data\[$bit\]" "cxl_d2h_data_data\[$bit\]"]
  if { $bit < 256 } {
    lappend low_data {*}$pair
  } else {
    lappend high_data {*}$pair
  }
}
set cxl_control [other_bits cxl_* [concat $low_data $high_data]]
place_group [concat $low_data $cxl_control $high_data] M6 east $band_middle 2

# RING
set ring_order [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 31] \
  ring_out_valid [bus_bits ring_out_data 0 31]]
place_group $ring_order M6 west $band_middle 2

# CLOCK, RESET AND SCAN
# The clock pin comes first from the corner. Its trunk climbs on M7 over the south-west partition to
# the band, as do the wires of the other corner pins, so each pin takes a track clear of that
# partition's supply straps and of the via stacks that join them to M8.
set corner_order [concat clk rst_n scan_en [bus_bits scan_in 0 11] [bus_bits scan_out 0 11]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] eq "dca_bank" && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] } {
    set corner_partition $inst
  }
}
set m7 [$tech findLayer M7]
set clearance [$m7 getPitch]
set origin [[$corner_partition getBBox] xMin]
set straps {}
foreach mterm [[$corner_partition getMaster] getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "M5" } {
        lappend straps [list [expr { $origin + [$box xMin] - $clearance }] [expr { $origin + [$box xMax] + $clearance }]]
      }
    }
  }
}

set free_tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  if { [llength $free_tracks] == 2 * [llength $corner_order] } {
    break
  }
  set blocked 0
  foreach strap $straps {
    if { $x >= [lindex $strap 0] && $x <= [lindex $strap 1] } {
      set blocked 1
      break
    }
  }
  if { !$blocked && $x > [$die xMin] + $clearance } {
    lappend free_tracks $x
  }
}
set index 0
foreach name $corner_order {
  set x [lindex $free_tracks $index]
  place_pin -pin_name $name -layer M7 -location [list [expr { $x / double($dbu) }] 0.0] -force_to_die_boundary
  incr index 2
}
puts [format "south M7 %5d pins, %.1f to %.1f um" [llength $corner_order] \
  [expr { [lindex $free_tracks 0] / double($dbu) }] [expr { [lindex $free_tracks [expr { $index - 2 }]] / double($dbu) }]]

unsuppress_message PPL 70

# UNPLACED PORTS
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 4 "ports without a pin: [lrange $unplaced 0 9]"
}
