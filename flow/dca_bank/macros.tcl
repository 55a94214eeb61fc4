# MACRO QUERY
proc bank_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    # Data macro k holds bytes 8k to 8k+7, so the natural order of the names is the order along the row.
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

set data_macros [bank_macros fakeram_256x64]
set tag_macros [bank_macros fakeram7_64x256]
if {[llength $data_macros] != 8 || [llength $tag_macros] != 1} {
    utl::error FLW 1 "expected 8 data macros and 1 tag macro, found [llength $data_macros] and [llength $tag_macros]"
}

set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# DATA MACRO ROW
# Four facing pairs along the far (south) edge. The kit's pins sit on the macro's left edge with
# the read data at its lower end, so the left macro of a pair turns R180 and the right one flips MX:
# both then face the shared channel, read data uppermost, toward the output register.
set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr {[$data_master getWidth] / double($units)}]
set channel $::env(BANK_DATA_CHANNEL)
set pair_gap $::env(BANK_PAIR_GAP)
set edge_gap $::env(BANK_EDGE_GAP)
set row_y [expr {$core_y0 + $edge_gap}]
set pair_pitch [expr {2 * $data_width + $channel + $pair_gap}]

foreach {left right} $data_macros pair {0 1 2 3} {
    set pair_x [expr {$core_x0 + $edge_gap + $pair * $pair_pitch}]
    place_macro -macro_name [$left getName] -location [list $pair_x $row_y] -orientation R180
    place_macro -macro_name [$right getName] -location [list [expr {$pair_x + $data_width + $channel}] $row_y] -orientation MX
}

# TAG MACRO
# Along the pin edge at its west end, flipped MY so that its pins face east toward the logic. The
# band east of it stays open full height for the buses between the data macros and the crossbar pins.
set tag [lindex $tag_macros 0]
set tag_height [expr {[[$tag getMaster] getHeight] / double($units)}]
set tag_x [expr {$core_x0 + $edge_gap}]
set tag_y [expr {$core_y1 - $edge_gap - $tag_height}]
place_macro -macro_name [$tag getName] -location [list $tag_x $tag_y] -orientation MY

foreach inst [concat $data_macros $tag_macros] {
    $inst setPlacementStatus FIRM
}
