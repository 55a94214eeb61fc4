# VIAS AT SRAM PIN EDGES
# A supply strap that crosses an SRAM's pin edge drops its M4 to M5 vias at the ends of the macro's
# M4 supply bars, where their M4 comes within the spacing of the pin wires: M4.S.2 and M4.W.3 at
# the pin edge of a partition's data macro in the top's DRC (run r22). Those vias go, and each bar
# keeps its vias at the other straps over the macro.
set block [ord::get_db_block]
set clearance [expr {round($::env(PIN_EDGE_VIA_CLEARANCE) * [$block getDbUnitsPerMicron])}]

set edges {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "dca_bank"} {
        continue
    }
    set pin_low {}
    set pin_high {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            lappend pin_low [$box xMin]
            lappend pin_high [$box xMax]
        }
    }
    if {[llength $pin_low] == 0} {
        continue
    }
    set box [$inst getBBox]
    set west [expr {[tcl::mathfunc::min {*}$pin_low] - [$box xMin]}]
    set east [expr {[$box xMax] - [tcl::mathfunc::max {*}$pin_high]}]
    set edge [expr {$west < $east ? [$box xMin] : [$box xMax]}]
    lappend edges [list $edge [$box yMin] [$box yMax]]
}

set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            foreach entry $edges {
                lassign $entry edge low high
                if {[$sbox yMax] > $low && [$sbox yMin] < $high
                    && [$sbox xMin] < $edge + $clearance && [$sbox xMax] > $edge - $clearance} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pin edges: $removed M4 to M5 supply vias within $::env(PIN_EDGE_VIA_CLEARANCE) um of [llength $edges] SRAM pin edges removed"
