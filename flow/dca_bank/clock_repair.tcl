# REGISTER TREE LEAVES
# Walk the tree from the clock port through its buffers. A leaf is a net that clocks scan flops
# directly, so the branches behind the clock gates are left out.
set block [ord::get_db_block]
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT"} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves $net
    }
}

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the mean arrival at the registers. The flow's own extras come back too.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
source $::env(BANK_FLOW_DIR)/flow_constraints.tcl

# SRAM CLOCK BUFFERS
# The data macros' clock pins lie at the far end of their pin channels, some 44 um from the nearest
# row. Each macro gets two buffers of its own: one on the row nearest its clock pin, which drives the
# wire down the channel, and one beside the driver of the tree net that feeds it, so that no register
# of the tree sees the long wires.
proc nearest_row_point {block x y} {
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $row_x $row_y]
        }
    }
    return [lrange $best 1 2]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc mid_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    return [expr {($early + $late) / 2}]
}

proc microns {list} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [lmap value $list { expr {$value / double($units)} }]
}

# The channel wire carries the pin's 25 fF behind some 850 ohm at the least width, so its M5 run is
# routed at the next width of the layer's table. M4 keeps the least width, because a wide M4 jog
# into the pin shorts to the macro's obstruction.
create_ndr -name sram_clock -width {M5 0.12} -spacing {M5 0.072}

# The SRAMs are clocked ahead of the registers by a planned offset, so that the clock schedule meets
# the SRAM inputs' hold in place of delay cells. Their read paths gain the offset, and their write and
# address paths, which have over 200 ps of setup slack, lose it.
set register_arrival [mean_clock_arrival clk slow]
set sram_arrival [expr {$register_arrival - $::env(BANK_SRAM_CLOCK_OFFSET)}]
set number 0
foreach entry $::bank_macro_clocks {
    set pin [lindex $entry 0]
    set macro [[$pin getInst] getName]
    lassign [$pin getAvgXY] found pin_x pin_y
    set site [nearest_row_point $block $pin_x $pin_y]

    set leaf ""
    foreach net $leaves {
        lassign [[driver_of $net] getLocation] x y
        set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
    set leaf_driver [driver_of $leaf]
    set cell [[$leaf_driver getMaster] getName]
    set feed [[$leaf_driver findITerm A] getNet]
    $pin connect $feed
    set channel_buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $macro/clk] -location [microns $site] \
        -buffer_name sram_clock_channel_$number -net_name sram_clock_channel_$number]
    set channel_buffer [$block findInst [get_full_name $channel_buffer]]
    assign_ndr -ndr sram_clock -net [[[$channel_buffer findITerm Y] getNet] getName]
    set tree_buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$channel_buffer getName]/A] \
        -buffer_name sram_clock_tree_$number -net_name sram_clock_$number]
    set tree_buffer [$block findInst [get_full_name $tree_buffer]]
    set input [$tree_buffer findITerm A]

    # The tree buffer climbs the tree, below its root net, to the level whose arrival comes nearest
    # the planned SRAM arrival at the slow corner.
    set best {}
    while {1} {
        set driver [driver_of $feed]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lassign [$driver getLocation] x y
        $tree_buffer setLocation $x $y
        $input connect $feed
        estimate_parasitics -placement
        set miss [expr {abs([mid_arrival [get_pins $macro/clk] slow] - $sram_arrival)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $feed $x $y]
        }
        set feed [[$driver findITerm A] getNet]
    }
    lassign $best miss feed x y
    $tree_buffer setLocation $x $y
    $input connect $feed
    puts [format "clock tree: %s/clk from %s, %.1f ps off the planned arrival" $macro [$feed getName] $miss]
    incr number
}

# The buffers load upper nets of the tree, which moves the registers below them, so the tree is
# evened out again with the macros on it.
estimate_parasitics -placement
repair_clock_tree -max_skew $::env(BANK_CLOCK_SKEW)

# The SRAM views are typical only, so their clock pins take a wider hold uncertainty in the flow.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold $::env(BANK_MACRO_HOLD_UNCERTAINTY) $macro_clock_pins

source $::env(SCAN_ORDER_TCL)

# REPAIR
# Hold repair pads the port inputs and the shift paths between gated and free branches, about one
# endpoint in two, which is past the default cap on hold buffers.
estimate_parasitics -placement
source $::env(HOLD_REPAIR_TCL)
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE REPORT
set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]
foreach corner {slow fast} {
    puts $report [format "%s corner: mean register clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
    foreach pin $macro_clock_pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
        regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        puts $report [format "  %s %.1f to %.1f ps" [get_full_name $pin] $early $late]
    }
}
foreach corner {slow fast} {
    with_output_to_variable latency { report_clock_latency -scenes $corner -digits 1 }
    with_output_to_variable skew { report_clock_skew -scenes $corner -digits 1 }
    puts $report "$corner corner\n$latency\n$skew"
}
close $report
