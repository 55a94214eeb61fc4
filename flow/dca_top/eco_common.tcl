# Procedures shared by the ECO's layout stages

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

proc one_inst {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        utl::error FLW 70 "eco: $pattern matches [llength $cells] cells"
    }
    return [sta::sta_to_db_inst [lindex $cells 0]]
}

# PLACEMENT
# A new cell takes the nearest run of fill cells within 20 um of its anchor that is wide enough,
# preferring a run of its own width.
# Those fill cells come out, and every start cell stays where it is.
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc place_gate {gate anchor_x anchor_y} {
    set width [[$gate getMaster] getWidth]
    set row_height [[$gate getMaster] getHeight]
    set best {}
    set best_distance 1e12
    foreach row [$::block getRows] {
        set row_y [[$row getBBox] yMin]
        if {abs($row_y - $anchor_y) > 20000} {
            continue
        }
        set fillers {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$y == $row_y && abs($x - $anchor_x) < 20000} {
                lappend fillers [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
            }
        }
        set fillers [lsort -integer -index 0 $fillers]
        for {set first 0} {$first < [llength $fillers]} {incr first} {
            set run_start [lindex $fillers $first 0]
            set run_end [lindex $fillers $first 1]
            set run [list [lindex $fillers $first 2]]
            set next [expr {$first + 1}]
            while {$run_end - $run_start < $width && $next < [llength $fillers] \
                    && [lindex $fillers $next 0] == $run_end} {
                set run_end [lindex $fillers $next 1]
                lappend run [lindex $fillers $next 2]
                incr next
            }
            if {$run_end - $run_start < $width} {
                continue
            }
            # A run that the cell fills exactly leaves no gap to fill again, so it is taken up to
            # 10 um further away than one that it does not.
            set distance [expr {abs($run_start - $anchor_x) + abs($row_y - $anchor_y)}]
            if {$run_end - $run_start > $width} {
                incr distance 10000
            }
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $run_start $row_y [[lindex $run 0] getOrient] $run]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 72 "eco: no room for [$gate getName]"
    }
    lassign $best x y orient run
    set names {}
    foreach inst $run {
        lappend names [$inst getName]
        lappend ::removed_fillers [$inst getName]
        odb::dbInst_destroy $inst
    }
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "eco: [$gate getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient, fill cells out: $names"
}

# INCREMENTAL ROUTING
# The nets whose pins changed since the snapshot lose their wires, the global route of those nets
# follows, and the detailed router keeps every other wire. Returns the nets routed again.
proc route_changed {nets_before report_stem} {
    set rerouted {}
    dict for {name pins} [net_pins] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            set net [$::block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend rerouted $name
        }
    }
    global_route -end_incremental -allow_congestion
    set route_args {}
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_args -output_drc $report_stem.drc.rpt -verbose 1
    detailed_route {*}$route_args
    global_connect
    return $rerouted
}

proc rule_violations {report} {
    file delete -force $report
    drt::check_drc -output_file $report
    if {![file exists $report]} {
        utl::error FLW 73 "eco: no rule check report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# REPORT
# Cells added, removed and changed against the snapshot, the nets routed again and the rule checks.
proc write_changes {report_file cells_before rerouted drc_count antennas unrouted time_start} {
    set cells_after [snapshot]
    set added {}
    set removed {}
    set changed {}
    dict for {name entry} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend added "$name [lindex $entry 0]"
        } elseif {$entry ne [dict get $cells_before $name]} {
            lappend changed "$name [dict get $cells_before $name] -> $entry"
        }
    }
    dict for {name entry} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend removed "$name [lindex $entry 0]"
        }
    }
    set file [open $report_file w]
    puts $file "cells added           [llength $added]"
    foreach line $added { puts $file "  $line" }
    puts $file "cells removed         [llength $removed]"
    foreach line $removed { puts $file "  $line" }
    puts $file "cells moved or sized  [llength $changed]"
    foreach line $changed { puts $file "  $line" }
    puts $file "nets routed again     [llength $rerouted]"
    foreach name $rerouted { puts $file "  $name" }
    puts $file "routing violations    $drc_count"
    puts $file "antenna violations    $antennas"
    puts $file "unrouted design       $unrouted"
    puts $file "run time (s)          [expr {[clock seconds] - $time_start}]"
    close $file
    set file [open $report_file]
    puts [read $file]
    close $file
    return [llength $changed]
}
