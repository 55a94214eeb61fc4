# PLACED DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb 2_1_floorplan.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
write_def $::env(TOP_DEF)

# AREAS
set cells 0
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getArea] / double($units * $units) }]
  if { [$master getName] eq "dca_bank" } {
    set partition_area [expr { $partition_area + $area }]
  } elseif { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * [$box dy] / double($units * $units) }]
}
set die [$block getDieArea]
set die_area [expr { [$die dx] * [$die dy] / double($units * $units) }]

# TIMING
estimate_parasitics -placement
set report [open $::env(TOP_REPORT) w]
puts $report [format "stage %s" $::env(TOP_STAGE)]
puts $report [format "die %.3f x %.3f um, %.0f um2" [expr { [$die dx] / double($units) }] \
  [expr { [$die dy] / double($units) }] $die_area]
puts $report [format "partitions %.0f um2, merge macros %.0f um2" $partition_area $macro_area]
puts $report [format "top cells %d, %.1f um2 (taps included)" $cells $cell_area]
puts $report [format "band rows %.0f um2, band utilization %.1f%%" $row_area \
  [expr { 100.0 * $cell_area / $row_area }]]
puts $report [format "die utilization %.1f%%" \
  [expr { 100.0 * ($cell_area + $macro_area + $partition_area) / $die_area }]]
close $report
report_worst_slack -max -digits 1 >> $::env(TOP_REPORT)
report_tns -digits 1 >> $::env(TOP_REPORT)
report_checks -path_delay max -group_path_count 5 > $::env(TOP_PATHS)
