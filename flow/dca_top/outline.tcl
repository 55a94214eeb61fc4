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

# DIE
# The die keeps the area set at RTL freeze and takes the aspect that the requirements give, wide
# side north. Its height is two partition rows and the band between them; the width left past the
# two columns and the plain channel is a strip of top area along the east edge, beside the CXL port.
set die_area_limit $::env(TOP_DIE_AREA)
set die_height [expr { sqrt($die_area_limit / $::env(TOP_DIE_ASPECT)) }]
set band_height [expr { floor(($die_height - 2 * $bank_height) / (2 * $row_height) + 1e-6) * 2 * $row_height }]
set die_height [expr { 2 * $bank_height + $band_height }]
set die_width [expr { floor($die_area_limit / $die_height / $site_width + 1e-6) * $site_width }]
set channel [expr { ceil($::env(CHANNEL_WIDTH) / $site_width - 1e-6) * $site_width }]
set strip [expr { $die_width - 2 * $bank_width - $channel }]

# BAND AND STRIP NEEDS
# The band and the strip together must hold the top's cells at the band utilization and the merge
# macros with their halos. The band must hold the macro row with two rows of select logic on either
# side, and every CXL bit on M4 and M6 at the cut between the CXL port and the table.
set macro_footprint [expr { $merge_count * ($macro_width + 2 * $halo_x + $::env(MERGE_CHANNEL) / 2.0) \
  * ($macro_height + 2 * $halo_y) }]
set top_area [expr { $band_height * $die_width + $strip * 2 * $bank_height }]
set area_needed [expr { $cell_area / $::env(BAND_UTILIZATION) + $macro_footprint }]
set height_for_macros [expr { $macro_height + 2 * ($halo_y + 2 * $row_height) }]

set cxl_bits [llength [get_ports cxl_*]]
set tracks_per_um 0.0
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set tracks_per_um [expr { $tracks_per_um + $dbu / double([$layer getPitch]) }]
}
set usable_tracks_per_um [expr { $tracks_per_um * (1.0 - $::env(ROUTING_LAYER_ADJUSTMENT)) }]
set height_for_cut [expr { $cxl_bits / $usable_tracks_per_um }]

if { $strip < 0 || $top_area < $area_needed || $band_height < $height_for_macros || $band_height < $height_for_cut } {
  utl::error FLW 8 [format "die %.3f x %.3f um leaves band %.2f um, strip %.2f um, top area %.0f of %.0f um2" \
    $die_width $die_height $band_height $strip $top_area $area_needed]
}

# FIGURES
set die_area [expr { $die_width * $die_height }]
puts "dca_top outline"
puts [format "  %-34s %10.3f x %.3f um" "partition (abstract)" $bank_width $bank_height]
puts [format "  %-34s %10.3f um" "plain channel" $channel]
puts [format "  %-34s %10.1f um2" "top cell area (netlist)" $cell_area]
puts [format "  %-34s %10d" "merge macros" $merge_count]
puts [format "  %-34s %10d" "CXL bits across the east cut" $cxl_bits]
puts [format "  %-34s %10.0f um2" "top area needed" $area_needed]
puts [format "  %-34s %10.0f um2" "top area (band and strip)" $top_area]
puts [format "  %-34s %10.2f um" "band height for macros" $height_for_macros]
puts [format "  %-34s %10.2f um" "band height for the east cut" $height_for_cut]
puts [format "  %-34s %10.3f um" "band height" $band_height]
puts [format "  %-34s %10.3f um" "east strip" $strip]
puts [format "  %-34s %10.3f x %.3f um" "die" $die_width $die_height]
puts [format "  %-34s %10.0f um2" "die area" $die_area]
puts [format "  %-34s %10.3f" "aspect ratio (width / height)" [expr { $die_width / $die_height }]]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "0 0 $die_width $die_height"
