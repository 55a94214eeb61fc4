# BUMP SITES
# Bumps stand on a square grid over the die, VDD and VSS in a checkerboard. A pad joins each M9 strap
# of its net that it covers along the whole chord over that strap, so the feed points follow the
# strap under the pad every 1.6 um. One point a strap at the bump's centre read the spreading
# resistance of a pin-prick rather than of the pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr { round($::env(BUMP_PITCH) * $dbu) }]
set half_pad [expr { round($::env(BUMP_PAD) * $dbu / 2.0) }]
set step [expr { round(1.6 * $dbu) }]

foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps($net_name) [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] [$box yMax]]
    }
  }
}

set columns [expr { [$die dx] / $pitch }]
set rows [expr { [$die dy] / $pitch }]
set x_start [expr { [$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2 }]
set y_start [expr { [$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2 }]
set sources(VDD) {}
set sources(VSS) {}
set bumps 0
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set net_name [expr { ($row + $column) % 2 == 0 ? "VDD" : "VSS" }]
    set x [expr { $x_start + $column * $pitch }]
    set y [expr { $y_start + $row * $pitch }]
    set points 0
    foreach strap $straps($net_name) {
      lassign $strap strap_x strap_low strap_high
      set offset [expr { abs($strap_x - $x) }]
      if { $offset > $half_pad } {
        continue
      }
      set chord [expr { sqrt(double($half_pad) * $half_pad - double($offset) * $offset) - $step / 2 }]
      for { set y_point [expr { $y - $chord }] } { $y_point <= $y + $chord } { set y_point [expr { $y_point + $step }] } {
        if { $y_point < $strap_low || $y_point > $strap_high } {
          continue
        }
        lappend sources($net_name) [format {["M9", %.3f, %.3f]} \
          [expr { $strap_x / double($dbu) }] [expr { $y_point / double($dbu) }]]
        incr points
      }
    }
    if { $points == 0 } {
      utl::error FLW 7 "bump at [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] um meets no $net_name strap"
    }
    incr bumps
  }
}

set out [open $::env(RESULTS_DIR)/bump_sources.toml w]
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[[join $sources($net_name) {, }]\]"
}
close $out
puts "bumps: $bumps on a [expr { $pitch / double($dbu) }] um grid, $columns x $rows,\
  [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS feed points"
