source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] dca_top eco_common.tcl]

set input [setting SPARE_HOLD_INPUT 5_5_spare.odb]
set output [setting SPARE_HOLD_OUTPUT $::env(RESULTS_DIR)/5_6_hold.odb]
set report_file [setting SPARE_HOLD_REPORT $::env(REPORTS_DIR)/5_6_hold.rpt]
set hold_margin [setting SPARE_HOLD_MARGIN 5]
set tolerance [setting SPARE_TOLERANCE 1.0]
set setup_floor [setting SPARE_HOLD_SETUP_FLOOR 90]
set hold_cell [setting SPARE_HOLD_CELL BUFx2_ASAP7_75t_R]
set name_prefix [setting SPARE_HOLD_NAME hold13_]
file delete -force $output $report_file
load_design $input [setting SPARE_SDC 5_route.sdc]
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set corners [setting CORNERS ""]
set time_start [clock seconds]
foreach corner $corners {
    read_spef -corner $corner $::env(SPARE_HOLD_SPEF)
}

# START'S ENDS
# The ends under the margin in the start's check report, with their slack.
set start_ends [dict create]
set file [open $::env(SPARE_HOLD_START_REPORT)]
set inside 0
foreach line [split [read $file] \n] {
    if {[regexp {^hold ends under} $line]} {
        set inside 1
    } elseif {[regexp {^worst ten} $line]} {
        set inside 0
    } elseif {$inside && [regexp {^  (\S+) (-?[0-9.]+) } $line -> pin slack]} {
        if {![dict exists $start_ends $pin] || $slack < [dict get $start_ends $pin]} {
            dict set start_ends $pin $slack
        }
    }
}
close $file

proc setup_slack {pin} {
    set worst 1e9
    foreach corner $::corners {
        foreach end [find_timing_paths -path_delay max -corner $corner -to [get_pins $pin]] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
    }
    return $worst
}

set ends [dict create]
foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
            dict set ends $pin $slack
        }
    }
}

set cells_before [snapshot]
set nets_before [net_pins]
global_route -start_incremental

# DELAY CELLS
# Only ends that the spare stage put under the margin, new or more than the tolerance below their
# start, get a cell. The start's own ends are the release's and stay as they are.
set padded {}
set kept {}
set skipped {}
set index 0
dict for {pin slack} $ends {
    if {[dict exists $start_ends $pin] && $slack >= [dict get $start_ends $pin] - $tolerance} {
        lappend kept "$pin [format %.1f $slack] (start [dict get $start_ends $pin])"
        continue
    }
    set setup [setup_slack $pin]
    if {$setup < $setup_floor} {
        lappend skipped "$pin hold [format %.1f $slack] setup [format %.1f $setup]"
        continue
    }
    set register [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$register getLocation] x y
    set buffer [insert_buffer -buffer_cell [get_lib_cells */$hold_cell] -load_pins [get_pins $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name_prefix$index -net_name ${name_prefix}net_$index]
    place_gate [sta::sta_to_db_inst $buffer] $x $y
    lappend padded "$pin [format %.1f $slack]"
    incr index
}
if {[llength $padded]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    set rerouted [route_changed $nets_before [file rootname $report_file]]
} else {
    set rerouted {}
}
set drc_count [rule_violations [file rootname $report_file].check.rpt]
set antennas [check_antennas]
set unrouted [expr {![design_is_routed]}]
set moved [write_changes $report_file $cells_before $rerouted $drc_count $antennas $unrouted $time_start]
set file [open $report_file a]
puts $file "hold ends padded      [llength $padded]"
foreach line $padded { puts $file "  $line" }
puts $file "start's ends kept     [llength $kept]"
foreach line $kept { puts $file "  $line" }
puts $file "ends left for setup   [llength $skipped]"
foreach line $skipped { puts $file "  $line" }
close $file
puts [exec sed -n {/^hold ends padded/,$p} $report_file]
if {$drc_count || $antennas || $unrouted || $moved || [llength $skipped]} {
    write_db [file rootname $output]-failed.odb
    utl::error FLW 85 "spare hold: $drc_count routing violations, $antennas antenna violations, unrouted $unrouted, $moved start cells moved, [llength $skipped] ends without setup to pad"
}
write_db $output
write_def [file rootname $output].def
