# PARTITION AND MACRO SIZES
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set bank_master ""
set merge_master ""
set merge_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    dca_bank {
      set bank_master $master
    }
    fakeregfile_64x64 {
      set merge_master $master
      incr merge_count
    }
    default {
      if { ![$master isBlock] } {
        set cell_area [expr { $cell_area + [$master getArea] / double($dbu * $dbu) }]
      }
    }
  }
}
if { $bank_master eq "" || $merge_master eq "" } {
  utl::error FLW 1 "dca_top outline: dca_bank or fakeregfile_64x64 not found in the netlist"
}

set bank_width [expr { [$bank_master getWidth] / double($dbu) }]
set bank_height [expr { [$bank_master getHeight] / double($dbu) }]
set macro_width [expr { [$merge_master getWidth] / double($dbu) }]
set macro_height [expr { [$merge_master getHeight] / double($dbu) }]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# DIE WIDTH
# Two partition columns and the plain channel between them.
set die_width [expr { 2 * $bank_width + $::env(CHANNEL_WIDTH) }]
set die_width [expr { ceil($die_width / $site_width - 1e-6) * $site_width }]
set channel [expr { $die_width - 2 * $bank_width }]

# BAND HEIGHT
# The band must hold the top's cells at the band utilization, the merge macros with their halos,
# and every CXL bit on M4 and M6 at the cut between the CXL port and the table.
set macro_footprint [expr { $merge_count * ($macro_width + 2 * $halo_x + $::env(MERGE_CHANNEL) / 2.0) \
  * ($macro_height + 2 * $halo_y) }]
set height_for_area [expr { ($cell_area / $::env(BAND_UTILIZATION) + $macro_footprint) / $die_width }]

# Two rows of cells above and below the macro row carry the select logic in front of the macro pins.
set height_for_macros [expr { $macro_height + 2 * ($halo_y + 2 * $row_height) }]

set cxl_bits [llength [get_ports cxl_*]]
set tracks_per_um 0.0
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set tracks_per_um [expr { $tracks_per_um + $dbu / double([$layer getPitch]) }]
}
set usable_tracks_per_um [expr { $tracks_per_um * (1.0 - $::env(ROUTING_LAYER_ADJUSTMENT)) }]
set height_for_cut [expr { $cxl_bits / $usable_tracks_per_um }]

set band_height [expr { max($height_for_area, $height_for_macros, $height_for_cut) }]
set band_height [expr { ceil($band_height / (2 * $row_height) - 1e-6) * 2 * $row_height }]
set die_height [expr { 2 * $bank_height + $band_height }]

# FIGURES
set die_area [expr { $die_width * $die_height }]
puts "dca_top outline"
puts [format "  %-34s %10.3f x %.3f um" "partition (abstract)" $bank_width $bank_height]
puts [format "  %-34s %10.3f um" "plain channel" $channel]
puts [format "  %-34s %10.1f um2" "top cell area (netlist)" $cell_area]
puts [format "  %-34s %10d" "merge macros" $merge_count]
puts [format "  %-34s %10d" "CXL bits across the east cut" $cxl_bits]
puts [format "  %-34s %10.2f um" "band height for area" $height_for_area]
puts [format "  %-34s %10.2f um" "band height for macros" $height_for_macros]
puts [format "  %-34s %10.2f um" "band height for the east cut" $height_for_cut]
puts [format "  %-34s %10.3f um" "band height" $band_height]
puts [format "  %-34s %10.3f x %.3f um" "die" $die_width $die_height]
puts [format "  %-34s %10.0f um2" "die area" $die_area]
puts [format "  %-34s %10.3f" "aspect ratio (width / height)" [expr { $die_width / $die_height }]]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "0 0 $die_width $die_height"
