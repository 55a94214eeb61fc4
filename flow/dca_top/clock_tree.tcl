# CLOCK WIRE ESTIMATE
# The tree is routed from M4 up, whose resistance is well under the platform's mean clock value.
set_wire_rc -clock -layer M5

# MACRO AND PARTITION CLOCK PINS
# The tree builder would put the merge SRAMs and the partitions on a tree of their own. Their clock
# pins leave the clock net here: the SRAMs join the register tree once it is built, and the
# partitions get a trunk of their own, timed against their internal insertion delay.
set ::top_macro_clocks {}
set ::top_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "dca_bank"} {
        set pin [$inst findITerm clk]
        lappend ::top_partition_clocks $pin
        $pin disconnect
    } else {
        foreach name {wclk rclk} {
            set pin [$inst findITerm $name]
            lappend ::top_macro_clocks $pin
            $pin disconnect
        }
    }
}
puts "clock tree: [llength $::top_macro_clocks] SRAM and [llength $::top_partition_clocks] partition clock pins held off the tree"
