# SCAN ORDER ALONG THE CLOCK TREE
# The chains are stitched by location before the tree exists, so a chain crosses from one leaf of the
# tree to another many times, and each such step can miss hold by the skew between the two leaves.
# Once the tree is built, the flops between the two ends of each stretch of a chain are put in a new
# order: leaf by leaf, the leaves and the flops in each in nearest-neighbour order. The ends of each
# stretch stay, so chain ends, lockup latches and partition pins keep their connections, and every
# flop still drives exactly one scan input.
proc scan_leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc scan_next_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set next ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            if {$next ne ""} {
                return ""
            }
            set next [$iterm getInst]
        }
    }
    return $next
}

proc scan_tour {items start_x start_y} {
    # items: list of {x y payload}; returns the payloads in nearest-neighbour order from the start
    set order {}
    set x $start_x
    set y $start_y
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lassign $item x y payload
        lappend order $payload
    }
    return $order
}

proc scan_order_by_leaf {} {
    set block [ord::get_db_block]

    # Stretches start at a flop whose scan input is not driven by another flop's QN alone.
    set flops {}
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
            set next [scan_next_flop $inst]
            if {$next ne ""} {
                dict set has_previous [$next getName] 1
            }
        }
    }
    set stretches 0
    set moved 0
    set crossings_before 0
    set crossings_after 0
    foreach first $flops {
        if {[dict exists $has_previous [$first getName]]} {
            continue
        }
        set members [list $first]
        set inst $first
        while {[set inst [scan_next_flop $inst]] ne ""} {
            lappend members $inst
            if {[llength $members] > 100000} {
                utl::error FLW 40 "scan stretch from [$first getName] does not end"
            }
        }
        if {[llength $members] < 4} {
            continue
        }
        incr stretches
        for {set index 1} {$index < [llength $members]} {incr index} {
            if {[scan_leaf_of [lindex $members $index]] ne [scan_leaf_of [lindex $members [expr {$index - 1}]]]} {
                incr crossings_before
            }
        }

        # Leaves of the inner flops, each with its flops and their centre.
        set inner [lrange $members 1 end-1]
        set groups [dict create]
        foreach inst $inner {
            dict lappend groups [scan_leaf_of $inst] $inst
        }
        set centres {}
        dict for {leaf insts} $groups {
            set sum_x 0
            set sum_y 0
            foreach inst $insts {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $leaf]
        }
        lassign [$first getLocation] x y
        set order {}
        foreach leaf [scan_tour $centres $x $y] {
            set items [lmap inst [dict get $groups $leaf] { list {*}[$inst getLocation] $inst }]
            set tour [scan_tour $items $x $y]
            lappend order {*}$tour
            lassign [[lindex $tour end] getLocation] x y
        }
        set order [concat [list $first] $order [list [lindex $members end]]]

        # Each flop's scan input moves to the QN net of its new predecessor.
        for {set index 1} {$index < [llength $order]} {incr index} {
            set previous [lindex $order [expr {$index - 1}]]
            set inst [lindex $order $index]
            set net [[$previous findITerm QN] getNet]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne $net} {
                $scan_input disconnect
                $scan_input connect $net
                incr moved
            }
            if {[scan_leaf_of $inst] ne [scan_leaf_of $previous]} {
                incr crossings_after
            }
        }
    }
    puts "scan order: $stretches stretches, $moved scan inputs moved, steps between leaves $crossings_before before and $crossings_after after"
}

scan_order_by_leaf
