# HOLD REPAIR OPTIONS
# laypnr's hold repair also pads ends that already meet the hold margin unless -hold_missed_only is
# given. The flow's repair calls go through repair_timing_helper, which gets the option here. This file
# serves as the hook before global routing, and the clock tree hooks source it before their repair.
if {[info commands ::repair_timing_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_stock
    proc ::repair_timing_helper {args} {
        ::repair_timing_stock {*}$args -hold_missed_only
    }
}
