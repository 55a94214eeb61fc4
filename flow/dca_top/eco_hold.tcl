source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_common.tcl

# LOAD
# The ECO'd top with the open tool's extraction, read once for each corner.
set input [setting ECO_INPUT 5_5_eco.odb]
set output [setting ECO_OUTPUT $::env(RESULTS_DIR)/5_6_hold.odb]
set report_file [setting ECO_REPORT $::env(REPORTS_DIR)/5_6_hold.rpt]
set check_only [setting ECO_CHECK_ONLY 0]
# The sign-off's shift constraints count port delays from the registers' mean clock arrival, which
# their helper takes only from a built tree.
set ::clock_tree_built 1
load_design $input [setting ECO_SDC 5_route.sdc]
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set corners [setting CORNERS ""]
set time_start [clock seconds]
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Limits in ps. An end under the hold margin at either corner takes one delay cell ahead of its pin,
# where its setup can give the cell's delay and the top's 60 ps.
set hold_margin [setting ECO_HOLD_MARGIN 5]
set setup_floor [setting ECO_HOLD_SETUP_FLOOR 90]
set hold_cell [setting ECO_HOLD_CELL BUFx2_ASAP7_75t_R]
# ECO_HOLD_FROM limits the pass to paths from one port, for a mode whose other ends the first pass
# has already judged.
set from_args {}
if {[setting ECO_HOLD_FROM ""] ne ""} {
    set from_args [list -from [get_ports [setting ECO_HOLD_FROM ""]]]
}

proc hold_ends {margin} {
    set ends [dict create]
    foreach corner $::corners {
        foreach end [find_timing_paths {*}$::from_args -path_delay min -corner $corner -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
                dict set ends $pin [list $slack $corner [get_full_name [get_property $end startpoint]]]
            }
        }
    }
    return $ends
}

proc setup_slack {pin} {
    set worst 1e9
    foreach corner $::corners {
        foreach end [find_timing_paths -path_delay max -corner $corner -to [get_pins $pin]] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
    }
    return $worst
}

proc report_ends {label ends} {
    puts "eco hold $label: [dict size $ends] ends under the margin"
    dict for {pin entry} $ends {
        lassign $entry slack corner start
        puts [format "  %-48s %7.1f %-5s from %s" $pin $slack $corner $start]
    }
}

set before [hold_ends $hold_margin]
report_ends before $before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap} -digits 1
}
if {$check_only} {
    set file [open $report_file w]
    puts $file "hold ends under $hold_margin ps: [dict size $before]"
    dict for {pin entry} $before {
        puts $file [format "  %-48s %7.1f %-5s from %s" $pin {*}$entry]
    }
    foreach corner $corners {
        foreach check {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]
            puts $file [format "worst %s slack %s  %.1f" $check $corner $worst]
        }
    }
    close $file
    exit
}

set cells_before [snapshot]
set nets_before [net_pins]
global_route -start_incremental

# DELAY CELLS
set padded {}
set skipped {}
set index 0
dict for {pin entry} $before {
    set setup [setup_slack $pin]
    if {$setup < $setup_floor} {
        lappend skipped "$pin setup $setup"
        continue
    }
    set register [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$register getLocation] x y
    set buffer [insert_buffer -buffer_cell [get_lib_cells */$hold_cell] -load_pins [get_pins $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    place_gate [sta::sta_to_db_inst $buffer] $x $y
    lappend padded $pin
    incr index
}
puts "eco hold: [llength $padded] ends padded, [llength $skipped] left for their setup: $skipped"
filler_placement $::env(FILL_CELLS)
check_placement

set rerouted [route_changed $nets_before [file rootname $report_file]]
set drc_count [rule_violations [file rootname $report_file].check.rpt]
set antennas [check_antennas]
set unrouted [expr {![design_is_routed]}]
set moved [write_changes $report_file $cells_before $rerouted $drc_count $antennas $unrouted $time_start]
set file [open $report_file a]
puts $file "hold ends padded      [llength $padded]"
foreach pin $padded { puts $file "  $pin [format %.1f [lindex [dict get $before $pin] 0]]" }
puts $file "hold ends left        [llength $skipped]"
foreach line $skipped { puts $file "  $line" }
close $file
if {$drc_count || $antennas || $unrouted || $moved} {
    write_db [file rootname $output]-failed.odb
    utl::error FLW 75 "eco hold: $drc_count routing violations, $antennas antenna violations, unrouted $unrouted, $moved start cells moved"
}
write_db $output
write_def [file rootname $output].def
