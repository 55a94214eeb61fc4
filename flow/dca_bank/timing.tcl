# ROUTED DESIGN, ONE MODE AND ONE CORNER
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
set mode $::env(BANK_MODE)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/dca_bank.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BANK_SPEF)

# SLACK, LATENCY AND SKEW
set summary [open $::env(BANK_DIR)/route.$mode.$corner.rpt w]
puts $summary [format "%s %s setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps, TNS %.1f ps" \
    $corner $mode [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
if {$mode eq "func"} {
    set early {}
    set late {}
    set middle {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> pin_early pin_late]} {
            lappend early $pin_early
            lappend late $pin_late
            lappend middle [expr {($pin_early + $pin_late) / 2}]
        }
    }
    puts $summary [format "%s clock latency %.1f ps early to %.1f ps late over %d register and macro clock pins" \
        $corner [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late]]
    puts $summary [format "%s clock mean %.1f ps at the registers, skew %.1f ps between middle arrivals" \
        $corner [mean_clock_arrival clk] [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
}
close $summary
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $::env(BANK_DIR)/route_paths.$mode.$corner.max.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $::env(BANK_DIR)/route_paths.$mode.$corner.min.rpt
