# LIBRARIES, ONE CORNER
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}

# NETLISTS AND PARASITICS
# The top's parasitics hold the partitions as macros, and each copy gets the partition's own
# parasitics under its instance name.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design dca_top
read_spef $::env(FLAT_TOP_SPEF)
set banks [lsort [lmap cell [get_cells -filter "ref_name == dca_bank" *] { get_full_name $cell }]]
if {[llength $banks] != 4} {
    error "flat timing: [llength $banks] copies of dca_bank, 4 expected"
}
foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# PORT BUDGETS
# The top's constraints count each port budget from the register clock pin nearest the mean clock
# arrival (at_mean_arrival). Alone, the top sees its own registers only, since the partitions and the
# merge SRAMs are macros there: the top's sign-off and its hand-off constraints take the reference
# from those. Flat, the same call would also count the four partitions' registers, whose tree ends
# some 30 ps later at FF, and would time the top's ports against a reference that neither of them
# uses. The constraints are therefore read with the call replaced by top_mean_arrival, which picks
# the reference as the sign-off does (the pin whose arrival, midway between early and late, lies
# nearest the mean) among the registers of the top alone. Each pick is printed and summarized.
set ::port_references {}
proc top_mean_arrival {clock} {
    set_propagated_clock [get_clocks $clock]
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        # A register inside a partition has a hierarchical name; a macro is no register of the top.
        if {[string first / [get_full_name $cell]] >= 0} continue
        if {[string match fake* [get_property $cell ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        lappend times [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
    if {![llength $times]} {
        error "flat timing: no register of the top alone is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap time $times { lindex $time 0 }]] / [llength $times]}]
    set ranked [lmap time $times { list [expr {abs([lindex $time 0] - $mean)}] [lindex $time 1] }]
    set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    lappend ::port_references [format "%s %s %s port reference: %s at %.1f ps, mean %.1f ps over %d registers of the top" \
        $::mode $::corner $clock $reference [lindex [lsearch -exact -inline -index 1 $times $reference] 0] $mean [llength $times]]
    return [list -clock $clock -reference_pin [get_pins $reference]]
}

# CONSTRAINTS
set ::clock_tree_built 1
set file [open $::env(FLAT_SDC)]
set constraints [read $file]
close $file
set calls [regsub -all {\[at_mean_arrival } $constraints {[top_mean_arrival } constraints]
if {$calls == 0} {
    error "flat timing: the constraints call at_mean_arrival nowhere"
}
set flat_sdc $::env(FLAT_REPORT).sdc
set file [open $flat_sdc w]
puts $file $constraints
close $file
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
if {[llength $::port_references] != $calls} {
    error "flat timing: [llength $::port_references] port references for $calls calls"
}
# The top's constraints derate only the top's own SRAMs. The partitions' SRAMs have a typical view
# alone too, so they get the same 10% that the partition's constraints give them.
set bank_srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $bank_srams
set_timing_derate -late -cell_delay 1.10 $bank_srams

# ANNOTATION
# A driver left without parasitics is timed with no wire at all. They are counted for the reader,
# because the partition alone leaves some (tie cells and open outputs) and the count is no verdict.
set lines $::port_references
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat timing: no annotation report"
}
lappend lines "$mode $corner parasitics: $unannotated drivers without parasitics"

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
lappend lines [format "%s %s setup: WNS %.1f ps, TNS %.1f ps %s" $mode $corner \
    $setup [total_negative_slack -max] [expr {$setup >= 0 ? "PASS" : "FAIL"}]]
lappend lines [format "%s %s hold: WNS %.1f ps, TNS %.1f ps %s" $mode $corner \
    $hold [total_negative_slack -min] [expr {$hold >= 0 ? "PASS" : "FAIL"}]]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $::env(FLAT_PATHS).max
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $::env(FLAT_PATHS).min

# SCAN ENABLE
# In shift mode scan_en is free, and its tree reaches every scan-mux select and clock-gate test enable
# of both levels. The delay from the port to the latest and the earliest of those pins is reported
# with the worst slacks of the paths that start at it.
proc pin_arrival {pin check} {
    set rise [get_property $pin arrival_${check}_rise]
    set fall [get_property $pin arrival_${check}_fall]
    return [expr {$check eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}
if {$mode eq "shift"} {
    foreach check {max min} {
        set ends [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 100000 \
            -endpoint_path_count 1]
        if {![llength $ends]} {
            lappend lines "$mode $corner scan_en $check: no timed path FAIL"
            continue
        }
        set worst 1e9
        set delays {}
        set port [get_ports scan_en]
        set start [pin_arrival $port $check]
        foreach end $ends {
            set worst [expr {min($worst, [get_property $end slack])}]
            lappend delays [expr {[pin_arrival [get_property $end endpoint] $check] - $start}]
        }
        set delays [lsort -real $delays]
        lappend lines [format "%s %s scan_en %s: %d ends, port to pin %.1f to %.1f ps, worst slack %.1f ps %s" \
            $mode $corner $check [llength $ends] [lindex $delays 0] [lindex $delays end] $worst \
            [expr {$worst >= 0 ? "PASS" : "FAIL"}]]
    }
}

# CLOCK INSERTION AND SKEW
# Taken in functional mode only, the mode that the insertion and skew limits are set for. The late
# arrival at each register and SRAM clock pin counts, from the clock port.
if {$mode eq "func"} {
    set max_insertion $::env(FLAT_MAX_INSERTION)
    set max_skew $::env(FLAT_MAX_SKEW)
    foreach clock {clk ring_clk} {
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {![llength $arrivals]} {
            lappend lines "$mode $corner $clock insertion: no register clock pin found FAIL"
            continue
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        set skew [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
        lappend lines [format "%s %s %s insertion: %.1f ps over %d pins, limit %.0f ps %s" $mode $corner $clock \
            $latest [llength $arrivals] $max_insertion [expr {$latest <= $max_insertion ? "PASS" : "FAIL"}]]
        lappend lines [format "%s %s %s skew: %.1f ps, limit %.0f ps %s" $mode $corner $clock \
            $skew $max_skew [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]]
    }
}

# SUMMARY
# The summary is written last, so that a session that stops early leaves none.
set summary [open $::env(FLAT_REPORT) w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
