# CLOCK WIRE ESTIMATE
# The tree is routed on M4 and M5, whose resistance is well under the platform's mean clock value.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, balanced apart from the registers.
# Their clock pins leave the clock net here and join the register tree once it is built.
set ::bank_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::bank_macro_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock tree: [llength $::bank_macro_clocks] SRAM clock pins held off the tree"
