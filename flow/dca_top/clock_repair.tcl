# CONSTRAINTS AFTER THE TREE
# Port delays now count from the mean arrival at the registers. scan_en is left free, so that the
# shift paths get hold repair; the sign-off modes hold it by case analysis. Free, it would be timed
# as a functional input with the 625 ps budget of the corner pins, which no tree over the die can
# meet, so the flow takes it as arriving with the clock. Its own budget is the shift mode's 5 ns.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
# Both sign-off modes hold scan_en constant, so no hold check starts at it there. Here it would only
# pad the scan-enable pins with hold buffers (965 of them in run r24).
set_false_path -hold -from [get_ports scan_en]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 21 "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc microns {list} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [lmap value $list { expr {$value / double($units)} }]
}

# REGISTER TREE LEAVES
# Walk the tree from the clock port through its buffers. A leaf is a net that clocks scan flops
# directly, so the branches behind the clock gates are left out.
set clock_net [[$block findBTerm clk] getNet]
set leaves {}
set nets [list $clock_net]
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
set tree_roots [lmap iterm [$clock_net getITerms] { $iterm getInst }]

# MERGE SRAM CLOCKS
# Each clock pin gets a buffer of its own beside the driver of the nearest leaf net, of the same
# cell, so that its wire to the pin is as short as the leaf's. A buffer placed up the tree by the
# placement estimate came out up to 200 ps early once routed (run r11), and pins hung on the leaf
# nets themselves slowed those leaves by up to 150 ps (run r13). The buffer stays beside the leaf
# driver and takes its input from the leaf driver's own feed or a level above it, whichever brings
# the pin nearest the planned SRAM arrival, a set offset ahead of the registers' mean.
estimate_parasitics -placement
set sram_arrival [expr {[mean_clock_arrival clk slow] - $::env(TOP_SRAM_CLOCK_OFFSET)}]
set number 0
foreach pin $::top_macro_clocks {
    set inst [$pin getInst]
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    lassign [$pin getAvgXY] found pin_x pin_y
    set leaf ""
    foreach net $leaves {
        lassign [[driver_of $net] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
    set driver [driver_of $leaf]
    set feed [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] sram_clock_$number]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block sram_clock_${number}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set best {}
    while {1} {
        estimate_parasitics -placement
        set miss [expr {abs([arrival [get_pins $name] slow] - $sram_arrival)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $feed]
        }
        set upper [driver_of $feed]
        if {$upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} {
            break
        }
        set feed [[$upper findITerm A] getNet]
        [$buffer findITerm A] connect $feed
    }
    lassign $best miss feed
    [$buffer findITerm A] connect $feed
    puts [format "clock tree: %s beside %s, %.1f um from it, from %s, %.1f ps off the planned arrival" \
        $name [$driver getName] [lindex [microns $leaf_distance] 0] [$feed getName] $miss]
    incr number
}
detailed_placement
estimate_parasitics -placement

# PARTITION TRUNK
# The partitions' clock pins are fed by a trunk of their own from the clock port, along the band's
# middle to its centre, where it branches east and west to the two pin columns and then north and
# south to the pins. Each partition clocks its registers some 280 ps (slow corner) after its pin.
create_ndr -name clock_trunk -width {M5 0.12 M6 0.12 M7 0.12} -spacing {M5 0.072 M6 0.072 M7 0.072}
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set band_low [[[[lindex $::top_partition_clocks 0] getInst] getMaster] getHeight]
set band_middle [expr {([$die yMax] + [$die yMin]) / 2}]
set centre [expr {([$die xMax] + [$die xMin]) / 2}]

proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

set pin_columns {}
foreach pin $::top_partition_clocks {
    lassign [$pin getAvgXY] found x y
    dict lappend pin_columns $x $pin
}
set step [expr {round($::env(TOP_TRUNK_STEP) * $units)}]
set x [expr {[$die xMin] + $step / 4}]
set net [trunk_buffer partition_clock_root $x [expr {$band_low + $step / 4}] $clock_net]
set trunk_root [$block findInst partition_clock_root]
set number 0
while {$x + $step < $centre} {
    incr x $step
    set net [trunk_buffer partition_clock_trunk_$number $x $band_middle $net]
    incr number
}
set net [trunk_buffer partition_clock_centre $centre $band_middle $net]
dict for {column pins} $pin_columns {
    set branch [trunk_buffer partition_clock_branch_$column $column $band_middle $net]
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set leaf_y [expr {$pin_y < $band_middle ? $pin_y + $step / 8 : $pin_y - $step / 8}]
        set leaf [trunk_buffer partition_clock_[[$pin getInst] getName] $pin_x $leaf_y $branch]
        $pin connect $leaf
    }
}
foreach inst [$block getInsts] {
    if {[string match partition_clock_* [$inst getName]]} {
        assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
    }
}
detailed_placement
estimate_parasitics -placement

# TRUNK BALANCE
# A partition's registers see its pin's arrival plus its insertion delay, which has to meet the top
# registers' mean. Whichever side is early gets a buffer at its root until the two meet.
set insertion $::env(TOP_PARTITION_INSERTION)
set tolerance $::env(TOP_TRUNK_TOLERANCE)
set partition_pins [lmap pin $::top_partition_clocks { get_pins "[[$pin getInst] getName]/clk" }]
for {set round 0} {$round < 16} {incr round} {
    set register_arrival [mean_clock_arrival clk slow]
    set partition_arrival [expr {[tcl::mathop::+ {*}[lmap pin $partition_pins { arrival $pin slow }]] / [llength $partition_pins]}]
    set offset [expr {$partition_arrival + $insertion - $register_arrival}]
    puts [format "clock tree: partition registers %.1f ps, top registers %.1f ps at the slow corner" \
        [expr {$partition_arrival + $insertion}] $register_arrival]
    if {abs($offset) <= $tolerance} {
        break
    }
    if {$offset > 0} {
        set loads [lmap inst $tree_roots {
            set load {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq $clock_net} {
                    set load [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
            set load
        }]
        set delay [insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -load_pins $loads \
            -buffer_name register_clock_delay_$round -net_name register_clock_delay_$round]
        set tree_roots [list [$block findInst [get_full_name $delay]]]
    } else {
        set delay [insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -load_pins [get_pins partition_clock_root/A] \
            -buffer_name partition_clock_delay_$round -net_name partition_clock_delay_$round]
    }
    set delay [$block findInst [get_full_name $delay]]
    $delay setLocation {*}[$trunk_root getLocation]
    $delay setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
}

# The SRAM views are typical only, so their clock pins take a wider hold uncertainty in the flow.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] -filter "name =~ *clk"]
set_clock_uncertainty -hold $::env(TOP_MACRO_HOLD_UNCERTAINTY) $macro_clock_pins

source $::env(SCAN_ORDER_TCL)

# REPAIR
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
    foreach pin [concat $partition_pins $macro_clock_pins] {
        puts $report [format "  %s %.1f ps" [get_full_name $pin] [arrival $pin $corner]]
    }
}
foreach corner {slow fast} {
    with_output_to_variable latency { report_clock_latency -scenes $corner -digits 1 }
    with_output_to_variable skew { report_clock_skew -scenes $corner -digits 1 }
    puts $report "$corner corner\n$latency\n$skew"
}
close $report
