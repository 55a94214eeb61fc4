source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] dca_top eco_common.tcl]

set input [setting SPARE_INPUT 5_0_start.odb]
set output [setting SPARE_OUTPUT $::env(RESULTS_DIR)/5_5_spare.odb]
set report_file [setting SPARE_REPORT $::env(REPORTS_DIR)/5_5_spare.rpt]
set prefix [setting SPARE_PREFIX spare_]
set pitch [expr {[setting SPARE_PITCH 45] * 1000}]
set min_cells [setting SPARE_MIN_CELLS 30]
set region [expr {[setting SPARE_REGION 8] * 1000}]
set mix [setting SPARE_MIX {INVx1_ASAP7_75t_R 2}]
set tie_cell [setting SPARE_TIE_CELL TIELOx1_ASAP7_75t_R]
set ties_per_cluster [setting SPARE_TIES 3]
set survey_only [setting SPARE_SURVEY_ONLY 0]
file delete -force $output $report_file
load_design $input [setting SPARE_SDC 5_route.sdc]
source $::env(FASTROUTE_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set time_start [clock seconds]

foreach {master count} $mix {
    if {[$db findMaster $master] eq "NULL"} {
        utl::error FLW 80 "spare: no cell $master in the libraries"
    }
}
if {[$db findMaster $tie_cell] eq "NULL"} {
    utl::error FLW 80 "spare: no tie cell $tie_cell in the libraries"
}
foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
        utl::error FLW 81 "spare: the start already holds [$inst getName]"
    }
}

# LOGIC CELLS
# Standard cells other than fill, decap, taps and ties; a cell's unit is the first part of its
# hierarchical name, or the level itself.
proc is_fill {master} {
    set name [$master getName]
    return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] \
        || [string match DECAP* $name] || [string match TAPCELL* $name]}]
}
proc logic_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_fill $master] || [string match TIE* [$master getName]] \
                || [string match "${::prefix}*" [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        # Only flops keep their unit's name through synthesis, so a tile's units are counted on them.
        set unit ""
        if {[string match *DF* [$master getName]]} {
            set unit level
            if {[regexp {^([^./]+)[./]} [$inst getName] -> first]} {
                set unit $first
            }
        }
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
    }
    return $cells
}

# GRID
# The core is cut into nx by ny equal tiles no larger than the pitch. A tile that holds at least
# SPARE_MIN_CELLS logic cells gets a cluster, anchored at its logic cell nearest the tile's centre.
set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set core_w [expr {[$core xMax] - $cx0}]
set core_h [expr {[$core yMax] - $cy0}]
set nx [expr {int(ceil(double($core_w) / $pitch))}]
set ny [expr {int(ceil(double($core_h) / $pitch))}]
set tile_w [expr {double($core_w) / $nx}]
set tile_h [expr {double($core_h) / $ny}]
set cells [logic_cells]
set tiles [dict create]
foreach cell $cells {
    lassign $cell x y unit
    set i [expr {min($nx - 1, int(($x - $cx0) / $tile_w))}]
    set j [expr {min($ny - 1, int(($y - $cy0) / $tile_h))}]
    dict lappend tiles "$i $j" $cell
}
set clusters {}
for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
        if {![dict exists $tiles "$i $j"]} {
            continue
        }
        set members [dict get $tiles "$i $j"]
        if {[llength $members] < $min_cells} {
            continue
        }
        set centre_x [expr {$cx0 + ($i + 0.5) * $tile_w}]
        set centre_y [expr {$cy0 + ($j + 0.5) * $tile_h}]
        set best {}
        set best_d 1e18
        set units [dict create]
        set flops 0
        foreach cell $members {
            lassign $cell x y unit
            if {$unit ne ""} {
                dict incr units $unit
                incr flops
            }
            set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$d < $best_d} {
                set best_d $d
                set best [list $x $y]
            }
        }
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $units]
        set named {}
        foreach {unit count} [lrange $ranked 0 5] {
            lappend named "$unit [expr {round(100.0 * $count / max(1, $flops))}]%"
        }
        set name [format "%sc%d_%d" $::prefix $i $j]
        lappend clusters [list $name {*}$best [llength $members] [join $named {, }]]
    }
}
if {[llength $clusters] == 0} {
    utl::error FLW 82 "spare: no tile holds $min_cells logic cells"
}

# The largest distance from a logic cell to the nearest anchor, and from an anchor to its nearest
# neighbour.
proc coverage {clusters cells} {
    set worst 0
    set worst_cell {}
    foreach cell $cells {
        lassign $cell x y
        set nearest 1e18
        foreach cluster $clusters {
            set d [expr {hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2])}]
            if {$d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [list $x $y]
        }
    }
    set neighbour 0
    foreach a $clusters {
        set nearest 1e18
        foreach b $clusters {
            if {$a eq $b} {
                continue
            }
            set d [expr {hypot([lindex $a 1] - [lindex $b 1], [lindex $a 2] - [lindex $b 2])}]
            set nearest [expr {min($nearest, $d)}]
        }
        set neighbour [expr {max($neighbour, $nearest)}]
    }
    return [list $worst $worst_cell $neighbour]
}
lassign [coverage $clusters $cells] reach reach_at neighbour
set survey {}
lappend survey [format "grid %d x %d tiles of %.1f x %.1f um over the core, %d logic cells, %d clusters" \
    $nx $ny [expr {$tile_w / 1000}] [expr {$tile_h / 1000}] [llength $cells] [llength $clusters]]
lappend survey [format "largest distance from a logic cell to its nearest anchor %.1f um (at %.1f %.1f)" \
    [expr {$reach / 1000}] [expr {[lindex $reach_at 0] / 1000.0}] [expr {[lindex $reach_at 1] / 1000.0}]]
lappend survey [format "largest distance from an anchor to its nearest neighbour %.1f um" [expr {$neighbour / 1000}]]
foreach cluster $clusters {
    lassign $cluster name x y count units
    lappend survey [format "cluster %-16s anchor %7.2f %7.2f  logic cells %5d  units of its flops %s" \
        $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $count $units]
}
puts [join $survey \n]
if {$survey_only} {
    exit
}

# EDIT
# The start's DEF is kept for the same extraction as the result's.
write_def [file join $::env(RESULTS_DIR) [file rootname [file tail $input]].def]
set cells_before [snapshot]
set nets_before [net_pins]
global_route -start_incremental
remove_fillers

# Each cluster's cells and tie cells start in a small block of rows around the anchor; the tie
# cells come first, and each input of a spare cell is tied to the cluster's tie cells in turn.
proc tie_inputs {inst tie_nets counter_name} {
    upvar $counter_name counter
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        $iterm connect [lindex $tie_nets [expr {$counter % [llength $tie_nets]}]]
        incr counter
    }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set new_insts {}
set spare_cells 0
set tie_cells 0
foreach cluster $clusters {
    lassign $cluster name ax ay
    set members {}
    set tie_nets {}
    for {set t 0} {$t < $ties_per_cluster} {incr t} {
        set net [odb::dbNet_create $block ${name}_low$t]
        $net setSigType SIGNAL
        set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${name}_tie$t]
        [$tie getFirstOutput] connect $net
        lappend members $tie
        lappend tie_nets $net
        incr tie_cells
    }
    set counter 0
    set cells_in_cluster {}
    foreach {master count} $mix {
        set kind [lindex [split $master _] 0]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_[string tolower $kind]_$k]
            tie_inputs $inst $tie_nets counter
            lappend members $inst
            lappend cells_in_cluster $inst
            incr spare_cells
        }
    }
    set index 0
    foreach inst $members {
        set col [expr {$index % 6}]
        set row [expr {$index / 6}]
        $inst setLocation [expr {$ax + ($col - 3) * 1500}] [expr {$ay + ($row - 2) * $row_height}]
        $inst setPlacementStatus PLACED
        # The resizer and the tree builder may not take a spare gate; flops stay free of the mark,
        # which the tree builder refuses.
        if {![string match *DF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        lappend new_insts [list $inst $name $ax $ay]
        incr index
    }
}
global_connect

# PLACEMENT
# Every start cell is locked while the new cells are legalised, and gets its status back after.
set statuses {}
set new_names [lmap entry $new_insts {[lindex $entry 0] getName}]
set new_set [dict create]
foreach n $new_names { dict set new_set $n 1 }
foreach inst [$block getInsts] {
    if {[dict exists $new_set [$inst getName]]} {
        continue
    }
    lappend statuses [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
set region_um [expr {$region / 1000}]
detailed_placement -max_displacement [list $region_um $region_um]
foreach entry $statuses {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
set misplaced {}
foreach entry $new_insts {
    lassign $entry inst name ax ay
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "UNPLACED" \
            || abs(([$box xMin] + [$box xMax]) / 2 - $ax) > $region \
            || abs(([$box yMin] + [$box yMax]) / 2 - $ay) > $region} {
        lappend misplaced "[$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] (cluster $name)"
    }
}
if {[llength $misplaced]} {
    write_db [file rootname $output]-failed.odb
    utl::error FLW 83 "spare: [llength $misplaced] cells outside their cluster's region of $region_um um: [lrange $misplaced 0 9]"
}
filler_placement $::env(FILL_CELLS)
check_placement

# INCREMENTAL ROUTING
set rerouted [route_changed $nets_before [file rootname $report_file]]
set drc_count [rule_violations [file rootname $report_file].check.rpt]
set antennas [check_antennas]
set unrouted [expr {![design_is_routed]}]

# CHANGES
# Fill cells are left out: they come out and go back by design. Every other start cell must keep
# its cell, place and orientation.
proc nonfill {snapshot_dict} {
    set kept [dict create]
    dict for {name entry} $snapshot_dict {
        set master [$::db findMaster [lindex $entry 0]]
        if {$master ne "NULL" && [is_fill $master]} {
            continue
        }
        dict set kept $name $entry
    }
    return $kept
}
set before [nonfill $cells_before]
set after [nonfill [snapshot]]
set added {}
set changed {}
set removed {}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        lappend added "$name [lindex $entry 0] [expr {[lindex $entry 1] / 1000.0}] [expr {[lindex $entry 2] / 1000.0}]"
    } elseif {$entry ne [dict get $before $name]} {
        lappend changed "$name [dict get $before $name] -> $entry"
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        lappend removed "$name [lindex $entry 0]"
    }
}
set foreign [lsearch -all -inline -not -glob [lmap line $added {lindex $line 0}] "${prefix}*"]

set file [open $report_file w]
puts $file [join $survey \n]
puts $file "spare cells added     $spare_cells"
puts $file "tie cells added       $tie_cells"
puts $file "other cells added     [llength $foreign]"
foreach name $foreign { puts $file "  $name" }
puts $file "start cells removed   [llength $removed]"
foreach line $removed { puts $file "  $line" }
puts $file "start cells changed   [llength $changed]"
foreach line $changed { puts $file "  $line" }
puts $file "nets routed again     [llength $rerouted]"
foreach name $rerouted { puts $file "  $name" }
puts $file "routing violations    $drc_count"
puts $file "antenna violations    $antennas"
puts $file "unrouted design       $unrouted"
puts $file "placed cells          [llength $added]"
foreach line $added { puts $file "  $line" }
puts $file "run time (s)          [expr {[clock seconds] - $time_start}]"
close $file
puts [exec sed -n {/^spare cells added/,/^placed cells/p} $report_file]

if {$drc_count || $antennas || $unrouted || [llength $changed] || [llength $removed] || [llength $foreign]} {
    write_db [file rootname $output]-failed.odb
    utl::error FLW 84 "spare: $drc_count routing violations, $antennas antenna violations, unrouted $unrouted, [llength $changed] start cells moved or resized, [llength $removed] removed, [llength $foreign] other cells added"
}
write_db $output
write_def [file rootname $output].def
