# SETUP REPAIR AS A TRIAL
# laypnr's setup repair removes the detailed wires of every net that it tried, also where it takes the
# change back, and the incremental route then detours them round the band's congestion (2,470 nets in
# one run, which lost 66 ps of setup). The repair runs inside a trial, and the trial is taken back,
# wires and all, unless the worst slack gained.
proc eco_setup_trial {args} {
    set before [sta::worst_slack_cmd max]
    begin_trial
    repair_timing {*}$args
    set after [sta::worst_slack_cmd max]
    if {$after > $before} {
        end_trial -keep
        puts [format "route repair: setup trial kept, worst slack %.1f to %.1f ps" \
            [sta::time_sta_ui $before] [sta::time_sta_ui $after]]
    } else {
        end_trial -undo
        puts [format "route repair: setup trial taken back, worst slack %.1f ps" [sta::time_sta_ui $before]]
    }
}
