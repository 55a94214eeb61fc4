# SPARE-CELL MAP
# One line a spare or tie cell of the final database: instance, cell, cluster, lower-left corner
# and orientation, and the tie cell that holds each input.
read_db $::env(SPARE_MAP_DB)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set units [$block getDbUnitsPerMicron]
set out [open $::env(SPARE_MAP) w]
puts $out "# [$block getName]: spare cells of prefix $prefix"
puts $out [join {instance cell cluster x_um y_um orient inputs} \t]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match "${prefix}*" $name]} {
        continue
    }
    regexp "^(${prefix}c\[0-9\]+_\[0-9\]+)_" $name -> cluster
    lassign [$inst getLocation] x y
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "spare map: $name/[$mterm getName] is not connected"
        }
        set drivers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [[$other getInst] getName]
            }
        }
        if {[llength $drivers] != 1 || ![string match "${cluster}_tie*" [lindex $drivers 0]]} {
            error "spare map: $name/[$mterm getName] is held by '$drivers', not by a tie cell of $cluster"
        }
        lappend inputs "[$mterm getName]=[lindex $drivers 0]"
    }
    lappend members($cluster) [list $x $y]
    puts $out [join [list $name [[$inst getMaster] getName] $cluster [format %.3f [expr {double($x) / $units}]] \
        [format %.3f [expr {double($y) / $units}]] [$inst getOrient] [join $inputs ,]] \t]
    incr count
}

# CLOCK LEAVES
# For each cluster and clock, the nearest flop on a free-running leaf and the nearest behind a clock
# gate, with the leaf net and the gate: a spare flop that takes on a function joins the leaf of the
# clock and gating of the logic it serves, and that clock's scan chain.
proc clock_source {net} {
    global sources
    if {[info exists sources($net)]} {
        return $sources($net)
    }
    set result [list "" ""]
    foreach bterm [$net getBTerms] {
        set result [list [$bterm getName] ""]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set cell [[$driver getMaster] getName]
        set input NULL
        foreach other [$driver getITerms] {
            if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
                set input [$other getNet]
            }
        }
        if {$input ne "NULL" && [regexp {^(BUF|INV|CKINV|HB|ICG)} $cell]} {
            set result [clock_source $input]
            if {[string match ICG* $cell] && [lindex $result 1] eq ""} {
                set result [list [lindex $result 0] [$driver getName]]
            }
        }
    }
    set sources($net) $result
    return $result
}
set sinks {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match "${prefix}*" [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [clock_source $net] port gate
    if {$port eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend sinks [list $x $y [$net getName] $port $gate]
}
puts $out "# nearest clock leaves of each cluster and clock: distance from the cluster's centre to the flop, in um"
puts $out [join {cluster clock x_um y_um free_leaf free_um gated_leaf gated_um gate} \t]
set clocks [lsort -unique [lmap sink $sinks {lindex $sink 3}]]
foreach cluster [lsort [array names members]] {
    set x [expr {[tcl::mathop::+ {*}[lmap m $members($cluster) {lindex $m 0}]] / double([llength $members($cluster)])}]
    set y [expr {[tcl::mathop::+ {*}[lmap m $members($cluster) {lindex $m 1}]] / double([llength $members($cluster)])}]
    foreach clock $clocks {
        set best(free) {}
        set best(gated) {}
        set distance(free) 1e18
        set distance(gated) 1e18
        foreach sink $sinks {
            lassign $sink sx sy net port gate
            if {$port ne $clock} {
                continue
            }
            set kind [expr {$gate eq "" ? "free" : "gated"}]
            set d [expr {hypot($sx - $x, $sy - $y)}]
            if {$d < $distance($kind)} {
                set distance($kind) $d
                set best($kind) [list $net $gate]
            }
        }
        set line [list $cluster $clock [format %.1f [expr {$x / $units}]] [format %.1f [expr {$y / $units}]]]
        foreach kind {free gated} {
            if {$best($kind) eq ""} {
                lappend line - -
            } else {
                lappend line [lindex $best($kind) 0] [format %.1f [expr {$distance($kind) / $units}]]
            }
        }
        lappend line [expr {$best(gated) eq "" ? "-" : [lindex $best(gated) 1]}]
        puts $out [join $line \t]
    }
}
close $out
if {$count == 0} {
    error "spare map: no cell of prefix $prefix in [$block getName]"
}
puts "spare map: $count cells written to $::env(SPARE_MAP)"
