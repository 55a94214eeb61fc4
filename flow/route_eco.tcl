source $::env(SCRIPTS_DIR)/load.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# LOAD
# Both corners come from the flow's Liberty lists, the macros' views among them.
set input [setting ECO_INPUT 5_2_route.odb]
set output [setting ECO_OUTPUT $::env(RESULTS_DIR)/5_4_eco.odb]
set report_file [setting ECO_REPORT $::env(REPORTS_DIR)/5_4_eco.rpt]
file delete -force $output $report_file
load_design $input [setting ECO_SDC 5_route.sdc]
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set corners [setting CORNERS ""]

# Limits in percent, slack in the constraints' time unit (ps on ASAP7).
set slew_margin [setting ECO_SLEW_MARGIN 5]
set cap_margin [setting ECO_CAP_MARGIN 5]
set setup_margin [setting ECO_SETUP_MARGIN 0]
set hold_margin [setting ECO_HOLD_MARGIN 5]
set route_rounds [setting ECO_ROUTE_ROUNDS 3]

# EXTRACTION
# The flow's own extraction, read once for each corner, since one plain read left the fast corner's
# hold a few ps off.
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    if {[llength $::corners]} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

proc corner_slack {corner min_max} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
    return [list $worst $total]
}

proc figures {} {
    set slack [sta::max_slew_check_slack]
    set limit [sta::max_slew_check_limit]
    set result [dict create \
        "slew violations" [sta::max_slew_violation_count] \
        "capacitance violations" [sta::max_capacitance_violation_count] \
        "fanout violations" [sta::max_fanout_violation_count] \
        "worst slew" [format %.1f [expr {$limit - $slack}]] \
        "worst slew limit" [format %.1f $limit]]
    foreach corner $::corners {
        lassign [corner_slack $corner max] worst total
        dict set result "setup WNS $corner" [format %.1f $worst]
        dict set result "setup TNS $corner" [format %.1f [expr {min($total, 0)}]]
        lassign [corner_slack $corner min] worst total
        dict set result "hold WNS $corner" [format %.1f $worst]
        dict set result "hold TNS $corner" [format %.1f [expr {min($total, 0)}]]
    }
    foreach {name value} $result {
        if {![string is double -strict $value]} {
            utl::error FLW 61 "route repair: no figure for $name"
        }
    }
    return $result
}

# CELLS AND NETS
# A snapshot names each logic cell's master and place and each net's pins, so that the cells and
# nets that the repair changed can be found afterwards.
proc logic_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match BLOCK* [$master getType]]} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {} {
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# The checks list pins from the worst slack up, so reading stops at the first pin clear of the margin,
# and a longer list is asked for while every pin listed is within it.
proc limit_nets {} {
    set nets [dict create]
    foreach {check margin} [list -max_slew $::slew_margin -max_capacitance $::cap_margin -max_fanout 0] {
        set count 1000
        while {$count} {
            with_output_to_variable text { report_check_types $check -max_count $count -digits 3 }
            set rows 0
            foreach line [split $text \n] {
                if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name limit value slack]} {
                    continue
                }
                if {$slack >= $limit * $margin / 100.0} {
                    set count 0
                    break
                }
                incr rows
                set pin [get_pins -quiet $name]
                if {$pin eq ""} {
                    set pin [get_ports -quiet $name]
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    dict set nets [[sta::sta_to_db_net $net] getName] 1
                }
            }
            set count [expr {$rows < $count ? 0 : $count * 10}]
        }
    }
    return $nets
}

proc rule_violations {report} {
    file delete -force $report
    drt::check_drc -output_file $report
    if {![file exists $report]} {
        utl::error FLW 62 "route repair: no rule check report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

proc is_buffer {master} {
    if {![info exists ::buffer_masters($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set ::buffer_masters($master) [expr {$cell ne "" && [$cell is_buffer]}]
    }
    return $::buffer_masters($master)
}

proc buffer_count {cells} {
    set count 0
    dict for {name entry} $cells {
        incr count [is_buffer [lindex $entry 0]]
    }
    return $count
}

# BEFORE
set time_start [clock seconds]
set spef_dir [file dirname $output]
extract $spef_dir/5_4_eco.before.spef
set before [figures]
set drc_before [rule_violations [file rootname $report_file].check_before.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Fillers come out so that new and resized cells find room. Slew, load and fanout are repaired first,
# then setup by sizing alone, then by buffers where sizing fell short, and hold last.
remove_fillers
set cells_before [logic_cells]
set nets_before [net_pins]
global_route -start_incremental

# Every other signal net is held during this repair, because the repair judges nets by its own
# estimate. Unheld at the top, it buffered thousands of nets that the extraction found within their
# limits, and setup lost up to 150 ps once they were routed.
set repair_nets [limit_nets]
if {[dict size $repair_nets]} {
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $repair_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    foreach net $held {
        $net setDoNotTouch 0
    }
}
puts "route repair: [dict size $repair_nets] nets within the slew, load or fanout margin"

set setup_args [setting ECO_SETUP_ARGS ""]
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $setup_margin]} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal {*}$setup_args
}
# Where the router offers it, the second repair runs as a trial that is kept only if it gains.
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $setup_margin]} {
    if {[env_var_exists_and_non_empty ECO_SETUP_TRIAL_TCL]} {
        source $::env(ECO_SETUP_TRIAL_TCL)
        eco_setup_trial -setup -setup_margin $setup_margin {*}$setup_args
    } else {
        repair_timing -setup -setup_margin $setup_margin {*}$setup_args
    }
}

repair_timing -hold -hold_margin $hold_margin {*}[setting ECO_HOLD_ARGS ""]

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        set master [[$inst getMaster] getName]
        if {[list $master {*}[$inst getLocation] [$inst getOrient]] eq [dict get $cells_before $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# CHANGES
set cells_after [logic_cells]
set changed_cells {}
set counts [dict create "buffers added" 0 "buffers removed" 0 "other cells added" 0 "other cells removed" 0 \
    "cells resized" 0 "cells moved" 0]
dict for {name entry} $cells_after {
    set master [lindex $entry 0]
    if {![dict exists $cells_before $name]} {
        dict incr counts [expr {[is_buffer $master] ? "buffers added" : "other cells added"}]
        lappend changed_cells $name
    } elseif {$entry ne [dict get $cells_before $name]} {
        dict incr counts [expr {$master ne [lindex [dict get $cells_before $name] 0] ? "cells resized" : "cells moved"}]
        lappend changed_cells $name
    }
}
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} {
        dict incr counts [expr {[is_buffer [lindex $entry 0]] ? "buffers removed" : "other cells removed"}]
    }
}

# INCREMENTAL ROUTING
# A net loses its wire when its pins changed or one of its cells was resized or moved. The global
# route of the edited nets follows, and the detailed router keeps every other wire.
set nets_after [net_pins]
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "route repair: [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -allow_congestion

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_report [file rootname $report_file].drc.rpt
lappend route_args -output_drc $route_report -verbose 1

proc violating_nets {report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                lappend nets $name
            }
        }
    }
    close $file
    return [lsort -unique $nets]
}

detailed_route {*}$route_args
set antenna_rounds [setting MAX_REPAIR_ANTENNAS_ITER_DRT 0]
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

# Nets named in the router's report of violations lose their wires and are routed again, a few
# rounds at most.
for {set round 1} {$round <= $route_rounds} {incr round} {
    set destroyed 0
    foreach name [violating_nets $route_report] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    if {$destroyed == 0} {
        break
    }
    puts "route repair: round $round, $destroyed nets routed again"
    detailed_route {*}$route_args
}

# FILL
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
}
global_connect

# AFTER
# The whole layout is checked against the rules once more, fillers included.
set drc_count [rule_violations [file rootname $report_file].check.rpt]
set unrouted [expr {![design_is_routed]}]
set antennas [check_antennas]

extract $spef_dir/5_4_eco.after.spef
set after [figures]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPORT
set file [open $report_file w]
puts $file [format "%-28s %12s %12s" "" before after]
dict for {name value} $before {
    puts $file [format "%-28s %12s %12s" $name $value [dict get $after $name]]
}
puts $file [format "%-28s %12d %12d" "routing violations" $drc_before $drc_count]
puts $file [format "%-28s %12d %12d" "logic cells" [dict size $cells_before] [dict size $cells_after]]
puts $file [format "%-28s %12d %12d" "buffers" [buffer_count $cells_before] [buffer_count $cells_after]]
puts $file ""
dict for {name value} $counts {
    puts $file [format "%-28s %12d" $name $value]
}
puts $file [format "%-28s %12d" "nets routed again" $rerouted]
puts $file [format "%-28s %12d" "antenna violations" $antennas]
puts $file [format "%-28s %12d" "unrouted design" $unrouted]
puts $file [format "%-28s %12d" "run time (s)" [expr {[clock seconds] - $time_start}]]
puts $file ""
puts $file "margins: slew $slew_margin %, capacitance $cap_margin %, setup $setup_margin, hold $hold_margin"
close $file
set file [open $report_file]
puts [read $file]
close $file

# RESULT
# A layout with violations is kept beside the output for a look, never in its place.
if {$drc_count || $antennas || $unrouted} {
    write_db [file rootname $output]-failed.odb
    utl::error FLW 63 "route repair: $drc_count routing violations, $antennas antenna violations, unrouted $unrouted"
}
write_db $output
