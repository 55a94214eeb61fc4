# BAND
# The top's cells stand only in the horizontal band between the partition rows, so every row
# outside it goes, the plain channel's included.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dca_bank" } {
    set bank_master [$inst getMaster]
    break
  }
}
set band_low [$bank_master getHeight]
set band_high [expr { [$die yMax] - [$bank_master getHeight] }]

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $band_low || [$box yMax] > $band_high } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts [format "band %.3f to %.3f um, %d rows kept, %d removed" [expr { $band_low / double($dbu) }] \
  [expr { $band_high / double($dbu) }] [llength [$block getRows]] $removed]

# PARTITIONS AND PINS
source [file join [file dirname [info script]] partitions.tcl]
source [file join [file dirname [info script]] pins.tcl]
