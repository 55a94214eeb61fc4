# SCAN CHAINS
# Two chains on clk, stitched by location: the flops are taken in horizontal bands from the south
# edge, alternating direction band by band, and the sequence is cut in two halves between each
# chain's end flops. SDFH has only QN,
# so every stage inverts. The RTL ties scan_out low, and that driver goes.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 2
set band_height [expr {round($::env(BANK_SCAN_BAND) * $units)}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend flops [list $band $key [$inst getName] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]] { lindex $entry 3 }]
if {[llength $flops] < 2 * $chain_count} {
    utl::error FLW 4 "only [llength $flops] scan flops"
}

# CHAIN ENDS
# Each chain starts and ends on the flop nearest its scan pin. The top drives scan_in from its own
# port and takes scan_out to a lockup latch, and the partition's budget on these pins leaves most of
# the cycle to that wire.
proc nearest_flop {pin candidates} {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst $candidates {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach end {in out} {
        set flop [nearest_flop [$block findBTerm "scan_${end}\[$chain\]"] $flops]
        set end_flop($chain,$end) $flop
        set flops [lsearch -all -inline -not -exact $flops $flop]
    }
}

# Removes a driver that nothing reads any more, and then its own unread inputs.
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
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            drop_unread $input
        }
    }
    odb::dbNet_destroy $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [concat [list $end_flop($chain,in)] [lrange $flops [expr {$chain * $length}] \
        [expr {($chain + 1) * $length - 1}]] [list $end_flop($chain,out)]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set from [$scan_in getNet]
    if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $from
    }
    foreach flop $members {
        [$flop findITerm SI] connect $from
        set from [[$flop findITerm QN] getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $from
        }
    }

    # The tie-low net that drove scan_out may also feed constant inputs, and then stays under a name of
    # its own.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]

    # A last flop that also feeds logic drives the port through a buffer of its own, so that the port
    # never meets logic directly.
    if {"INPUT" in [lmap iterm [$from getITerms] { $iterm getIoType }]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BANK_PORT_BUFFER)] "scan_out_buffer_$chain"]
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $from
        set from [odb::dbNet_create $block "scan_out_buffered_$chain"]
        [$buffer findITerm Y] connect $from
    }
    $scan_out connect $from
    if {$tied ne "NULL"} {
        $tied rename "scan_tie_low_$chain"
        drop_unread $tied
    }

    puts $report "chain $chain: clk, [llength $members] flops, scan_in\[$chain\] -> [[lindex $members 0] getName] ... [[lindex $members end] getName] -> scan_out\[$chain\]"
}
close $report
puts "scan: [llength $flops] flops in $chain_count chains on clk"

# PLACEMENT LIMITS
# The partial blockages of the floorplan steer global placement only, and every later step ignores
# them. The sign-off's DEF reader refuses a soft partial blockage, so they end here. The macros' own
# halos stay.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
