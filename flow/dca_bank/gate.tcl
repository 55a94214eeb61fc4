# PLACED DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(BANK_MODE)

# LEGAL MACROS AND CELLS
check_placement -verbose

# SUPPLIES
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# CONSTRAINTS
# Every endpoint must be timed and every register clocked. The make recipe fails the run on any
# name of the constraints that matches nothing.
read_sdc $::env(PROJECT_DIR)/constraints/dca_bank.$mode.sdc
set report $::env(REPORTS_DIR)/check_setup.$mode.rpt
check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay -no_output_delay > $report
set file [open $report]
set findings [lsearch -all -inline -not -regexp [split [string trim [read $file]] \n] {^(\[|$)}]
close $file
if {[llength $findings]} {
    utl::error FLW 5 "$mode mode: [lindex $findings 0] (see $report)"
}

# TIMING AT PLACEMENT
estimate_parasitics -placement
set summary [open $::env(BANK_DIR)/placement.$mode.rpt w]
foreach corner {slow fast} {
    puts $summary [format "%s %s setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" $corner $mode \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -scene slow \
    > $::env(BANK_DIR)/placement_paths.$mode.rpt
puts "gate: $mode mode: placement, supplies and constraints pass"
