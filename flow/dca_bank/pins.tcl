# PIN ORDER
# Every pin lies on the north edge, on M3 tracks, the clock at the middle and the rest at the east
# end next to the crossbar. All pins use one vertical layer so that a copy mirrored about its
# vertical axis still has every pin on a top track: the top turns the east column's copies that way
# to bring their groups to the crossbar too. Control pins come first from the east corner. The data
# buses follow with request and response bits interleaved and the highest bits eastmost, in the
# order of the data macros along the row below, so that the byte lanes do not cross.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set clock_pin clk
set data_pins {}
foreach bit [lsort -integer -decreasing [lmap port [lsearch -all -inline -glob $ports {req_fill_data*}] { regexp -inline {\d+} $port }]] {
    lappend data_pins "req_fill_data\[$bit\]" "rsp_data\[$bit\]"
}
set control_pins [lsort -dictionary [lsearch -all -inline -not -regexp $ports {^(clk|req_fill_data\[|rsp_data\[)}]]
set ordered [concat $control_pins $data_pins]
if {[llength $ordered] + 1 != [llength $ports]} {
    utl::error FLW 2 "pin list holds [llength $ordered] of [expr {[llength $ports] - 1}] signal ports"
}

# TRACK SLOTS
# A pin on every BANK_PIN_TRACKS-th track of the pin layer, westward from the east corner.
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($units)}]
set die_y1 [expr {[$die yMax] / double($units)}]
set group_x1 [expr {$die_x1 - $::env(BANK_PIN_CORNER_GAP)}]
set every $::env(BANK_PIN_TRACKS)
set pin_layer $::env(BANK_PIN_LAYER)
set slots {}
foreach layer [list $pin_layer] {
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set index 0
    foreach x [lsort -integer -decreasing [$tracks getGridX]] {
        set x [expr {$x / double($units)}]
        if {$x > $group_x1} {
            continue
        }
        if {$index % $every == 0 && $index / $every < [llength $ordered]} {
            lappend slots [list $x $layer]
        }
        incr index
    }
}
set slots [lsort -real -decreasing -index 0 $slots]

# PLACEMENT
foreach pin $ordered slot [lrange $slots 0 [expr {[llength $ordered] - 1}]] {
    lassign $slot x layer
    place_pin -pin_name $pin -layer $layer -location [list $x $die_y1] -force_to_die_boundary
}
set group_x0 [lindex $slots [expr {[llength $ordered] - 1}] 0]
puts "pins: [llength $ordered] signal pins on $pin_layer from x = [format %.2f $group_x0] to [format %.2f $group_x1] um"

# The clock pin stands at the middle of the pin edge, where the top's tree branches to it.
place_pin -pin_name $clock_pin -layer $pin_layer -location [list [expr {$die_x1 / 2}] $die_y1] -force_to_die_boundary

# ROOM UNDER THE PIN GROUP
# Every M3 track under the group carries a pin's wire down, so the port buffers and the wires that
# turn west from them need the rows below to themselves. Packed in one line under the pins, the
# buffers left the group's west end at 148% of its horizontal tracks. A partial blockage spreads
# them over the rows beneath the group and a little way west of it.
set room_depth [expr {round($::env(BANK_PIN_ROOM_DEPTH) * $units)}]
set room_west [expr {round(($group_x0 - $::env(BANK_PIN_ROOM_WEST)) * $units)}]
set blockage [odb::dbBlockage_create $block $room_west [expr {[$die yMax] - $room_depth}] [$die xMax] [$die yMax]]
$blockage setMaxDensity $::env(BANK_PIN_ROOM_DENSITY)
$blockage setSoft
puts "pins: at most $::env(BANK_PIN_ROOM_DENSITY)% of the sites within $::env(BANK_PIN_ROOM_DEPTH) um under the group"
