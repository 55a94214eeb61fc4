# SCAN CHAINS
# Chains 0 to 7 pass through a partition and chains 8 to 10 hold top flops only, all on clk; chain 11
# holds the ring node's flops on ring_clk. A partition's chain keeps the scan-in port that the RTL
# gives it as its driver, so that equivalence covers every partition input, and leaves through a
# lockup latch beside its pins, because its own tree clocks it later than the top's flops. Top flops
# follow the latch. Chains 8 to 10 start on a top flop beside the south-west scan pins, and every
# chain ends on one there, so the ports see a short path in functional mode. The top flops between
# are taken in vertical strips from the west, alternating direction strip by strip, and shared so
# that all clk chains come out about equally long.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set strip_width [expr {round($::env(TOP_SCAN_STRIP) * $units)}]
set latch_master [$db findMaster $::env(TOP_LOCKUP_LATCH)]
set buffer_master [$db findMaster $::env(TOP_PORT_BUFFER)]

# CLOCK OF EACH FLOP
# Before the tree, a flop's clock net is a clock port's net or a clock gate's output.
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                return [clock_source [[$inst findITerm CLK] getNet]]
            }
        }
    }
    return ""
}

set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists flops($source)]} {
        utl::error FLW 11 "scan flop [$inst getName] is clocked from '$source'"
    }
    lappend flops($source) $inst
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The strips run from the west edge; each second strip is walked from the north.
proc strip_order {insts strip_width} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set strip [expr {$x / $strip_width}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# A chain never ends on a synchronizer's first stage.
proc last_not_first_stage {members} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $members $index]
        if {![string match *first_stage* [$flop getName]]} {
            return [concat [lreplace $members $index $index] [list $flop]]
        }
    }
    utl::error FLW 14 "every flop of a chain is a synchronizer's first stage"
}

# Removes the tie cells and buffers that drove a net nothing reads any more. Global placement may
# have buffered the scan ports, and nothing else may go.
proc drop_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            utl::error FLW 13 "[$inst getName] would be left driving nothing"
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            drop_unread $input
        }
    }
    odb::dbNet_destroy $net
}

# Follows a scan port's net through the buffers that global placement may have put on it.
proc port_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return [port_load [[$inst findITerm Y] getNet]]
            }
            return $iterm
        }
    }
    return NULL
}

# Moves a scan output port onto its chain. The tie-low net that drove it may also feed constant
# inputs, and then stays under a name of its own.
# The timing engine may already have removed a net left without terms, so the old net is looked up
# again by name.
proc release_port {port net chain} {
    set old [$port getNet]
    if {$old ne "NULL"} {
        set name [$old getName]
        $port disconnect
    }
    $port connect $net
    if {$old ne "NULL"} {
        set old [[ord::get_db_block] findNet $name]
    }
    if {$old ne "NULL"} {
        if {[llength [$old getITerms]] > 0} {
            $old rename "scan_tie_low_$chain"
        }
        drop_unread $old
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# PORT SIDE
# The scan pins stand at the south-west corner; their mean position is the reference.
set pin_x 0
set pin_y 0
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [$bterm getName] ne "scan_en"} {
        lassign [centre [$bterm getBBox]] x y
        incr pin_x $x
        incr pin_y $y
        incr pin_count
    }
}
set pin_x [expr {$pin_x / $pin_count}]
set pin_y [expr {$pin_y / $pin_count}]

# PARTITION CHAINS
# The RTL joins scan_in[k] and scan_out[k] of chains 0 to 7 straight to a partition.
set bank_flops {}
set chains [open $::env(TOP_BANK_CHAINS)]
while {[gets $chains line] >= 0} {
    if {[regexp {^chain (\d+): clk, (\d+) flops} $line -> chain count]} {
        dict set bank_flops $chain $count
    }
}
close $chains
if {[dict size $bank_flops] == 0} {
    utl::error FLW 12 "no chains in $::env(TOP_BANK_CHAINS)"
}

set chain_count 11
set bank_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set iterm [port_load $net]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "dca_bank"} {
        regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bank_chain
        set out_iterm [[$iterm getInst] findITerm "scan_out\[$bank_chain\]"]
        dict set bank_chains $chain [list [$iterm getInst] $iterm $out_iterm [dict get $bank_flops $bank_chain]]
    }
}

# SHARES
# The chains' end flops are the top flops nearest the pins: a last one for every chain, and a first
# one for chains 8 to 10. The rest follow the strips, chains 8 to 10 first, then the partitions'
# chains from the west to the east.
set end_count [expr {2 * $chain_count - [dict size $bank_chains]}]
set by_distance {}
foreach inst $flops(clk) {
    lassign [$inst getLocation] x y
    lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$inst getName] $inst]
}
set by_distance [lmap entry [lsort -integer -index 0 [lsort -index 1 $by_distance]] { lindex $entry 2 }]
set ends {}
set rest {}
foreach inst $by_distance {
    if {[llength $ends] < $end_count && ![string match *first_stage* [$inst getName]]} {
        lappend ends $inst
    } else {
        lappend rest $inst
    }
}
set rest [strip_order $rest $strip_width]

set total [llength $flops(clk)]
dict for {chain entry} $bank_chains {
    incr total [lindex $entry 3]
}
set target [expr {($total + $chain_count - 1) / $chain_count}]

proc bank_pin_x {entry} {
    lindex [centre [[lindex $entry 1] getBBox]] 0
}
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $bank_chains $chain]} {
        lappend order [list 0 $chain]
    }
}
dict for {chain entry} $bank_chains {
    lappend order [list [bank_pin_x $entry] $chain]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] { lindex $entry 1 }]

set start 0
foreach chain $order {
    set share [expr {$target - 2}]
    if {[dict exists $bank_chains $chain]} {
        set share [expr {$target - 1 - [lindex [dict get $bank_chains $chain] 3]}]
    }
    if {$chain eq [lindex $order end]} {
        set share [expr {[llength $rest] - $start}]
    }
    set middle($chain) [lrange $rest $start [expr {$start + $share - 1}]]
    incr start $share
}

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set latches 0
set next_end 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first ""
    if {![dict exists $bank_chains $chain]} {
        set first [lindex $ends $next_end]
        incr next_end
    }
    set last [lindex $ends $next_end]
    incr next_end
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set clock_net [[$block findBTerm clk] getNet]

    set from [$scan_in getNet]
    if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $from
    }
    set members 0
    set through ""
    if {[dict exists $bank_chains $chain]} {
        lassign [dict get $bank_chains $chain] bank in_iterm out_iterm bank_length
        $out_iterm disconnect
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_out"]
        $latch setLocation {*}[centre [$out_iterm getBBox]]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $clock_net
        set bank_net [odb::dbNet_create $block "[$bank getName]_scan_out_$chain"]
        $out_iterm connect $bank_net
        [$latch findITerm D] connect $bank_net
        set from [output_net $latch Q]
        incr latches
        set through "[$bank getName] ($bank_length flops) -> [$latch getName] -> ... "
    } else {
        [$first findITerm SI] connect $from
        set from [output_net $first QN]
        set members 1
        set through "[$first getName] ... "
    }

    set tail [last_not_first_stage [concat $middle($chain) [list $last]]]
    foreach flop $tail {
        [$flop findITerm SI] connect $from
        set from [output_net $flop QN]
    }
    incr members [llength $tail]

    # A last flop that also feeds logic drives the port through a buffer of its own.
    if {"INPUT" in [lmap iterm [$from getITerms] { $iterm getIoType }]} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        $buffer setLocation {*}[[lindex $tail end] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $from
        set from [odb::dbNet_create $block "scan_out_buffered_$chain"]
        [$buffer findITerm Y] connect $from
    }
    release_port $scan_out $from $chain
    puts $report "chain $chain: clk, $members top flops, scan_in\[$chain\] -> $through[[lindex $tail end] getName] -> scan_out\[$chain\]"
}

# RING CHAIN
set chain 11
set members [last_not_first_stage [strip_order $flops(ring_clk) $strip_width]]
set scan_in [$block findBTerm "scan_in\[$chain\]"]
set from [$scan_in getNet]
if {$from eq "NULL"} {
    set from [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $from
}
foreach flop $members {
    [$flop findITerm SI] connect $from
    set from [output_net $flop QN]
}
if {"INPUT" in [lmap iterm [$from getITerms] { $iterm getIoType }]} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from
    set from [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $from
}
set scan_out [$block findBTerm "scan_out\[$chain\]"]
release_port $scan_out $from $chain
puts $report "chain $chain: ring_clk, [llength $members] top flops, scan_in\[$chain\] -> [[lindex $members 0] getName] ... [[lindex $members end] getName] -> scan_out\[$chain\]"
close $report
puts "scan: [llength $flops(clk)] clk and [llength $flops(ring_clk)] ring_clk flops in 12 chains, $latches lockup latches, about $target flops a clk chain"

# PLACEMENT LIMITS
# The partial blockages of the floorplan steer global placement only, and every later step ignores
# them. The sign-off's DEF reader refuses a soft partial blockage, so they end here. The macros' own
# halos stay.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
