source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] dca_top eco_common.tcl]

set input [setting SPARE_CHECK_INPUT 5_5_spare.odb]
set report_file $::env(SPARE_CHECK_REPORT)
set hold_margin [setting SPARE_HOLD_MARGIN 5]
set corners [setting CORNERS ""]
file delete -force $report_file
load_design $input [setting SPARE_SDC 5_route.sdc]
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(SPARE_CHECK_SPEF)
}

# REPORT
# Read by scripts/compare_spare_checks.py, line by line.
set file [open $report_file w]
puts $file "database $input"
puts $file "parasitics $::env(SPARE_CHECK_SPEF)"
foreach corner $corners {
    foreach check {max min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]
        puts $file [format "worst %s %s %.1f" $check $corner $worst]
    }
}
set under 0
set lines {}
foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $hold_margin] {
        incr under
        lappend lines [format "  %s %.1f %s from %s" [get_full_name [get_property $end endpoint]] \
            [get_property $end slack] $corner [get_full_name [get_property $end startpoint]]]
    }
}
puts $file "hold ends under $hold_margin ps: $under"
puts $file [join $lines \n]
set fast [lindex $corners end]
puts $file "worst ten hold ends of each clock at $fast:"
foreach end [find_timing_paths -path_delay min -corner $fast -group_path_count 10 -endpoint_path_count 1] {
    puts $file [format "  %s %.1f from %s" [get_full_name [get_property $end endpoint]] \
        [get_property $end slack] [get_full_name [get_property $end startpoint]]]
}
puts $file "end of report"
close $file
set file [open $report_file]
puts [read $file]
close $file
