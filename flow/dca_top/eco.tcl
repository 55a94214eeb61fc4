source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_common.tcl

# LOAD
# The start is release 1.1's routed top, copied into this variant's results by make.
set input [setting ECO_INPUT 5_0_start.odb]
set output [setting ECO_OUTPUT $::env(RESULTS_DIR)/5_5_eco.odb]
set report_file [setting ECO_REPORT $::env(REPORTS_DIR)/5_5_eco.rpt]
file delete -force $output $report_file
load_design $input [setting ECO_SDC 5_route.sdc]
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set corners [setting CORNERS ""]
set time_start [clock seconds]

# EXTRACTION
# The flow's own extraction, read once for each corner.
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# TOUCHED PATHS
# The paths from the event register and the strobe flags, at both corners and for both checks.
proc report_touched {label} {
    foreach corner $::corners {
        foreach {check kind} {max setup min hold} {
            foreach pin $::watched_pins {
                puts "eco $label: $corner $kind from $pin"
                report_checks -path_delay $check -corner $corner -through $pin -format full_clock_expanded \
                    -fields {slew cap fanout} -digits 1
            }
        }
    }
}

# FIND THE LOGIC
# The counter's event register, the write buffer's two strobe flags and the registers whose parity
# gives the buffer's tail. Registers keep their names, and each holds its true value, so QN is the
# complement.
set counter [one_inst {ev_write_q*}]
set flags [list [one_inst {u_axi.wb0_normal*}] [one_inst {u_axi.wb1_normal*}]]
set head [one_inst {u_axi.wb_head*}]
set count_low [one_inst {u_axi.wb_count\[0\]*}]
# The worst setup through each watched pin at the slow corner. A pin that ends above the top's 60 ps
# may not fall under it, and one already under it may not lose more.
proc watched_setup {} {
    set slacks [dict create]
    foreach pin $::watched_pins {
        set worst 1e9
        foreach end [find_timing_paths -path_delay max -corner slow -through [get_pins $pin]] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
        dict set slacks $pin $worst
    }
    return $slacks
}

proc qn_net {inst} {
    return [[$inst findITerm QN] getNet]
}
set event_n [qn_net $counter]

# The event register's QN feeds the counter's logic and, in shift mode, the next register's SI. Only
# the first kind moves to the gated event.
set event_loads {}
foreach iterm [$event_n getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
    }
    lappend event_loads $iterm
}
if {[llength $event_loads] == 0} {
    utl::error FLW 71 "eco: the event register drives no logic"
}
# A buffer or inverter among them could lead on to an SI pin, and the chain would then shift the
# gated event: the stage stops rather than guess.
foreach iterm $event_loads {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || [$cell is_buffer] || [$cell is_inverter]} {
        utl::error FLW 76 "eco: the event register's load [$iterm getName] is a buffer or inverter"
    }
}
puts "eco: event net [$event_n getName], loads [llength $event_loads]: [lmap iterm $event_loads {$iterm getName}]"
set watched_pins {}
foreach register [list $counter {*}$flags $head $count_low] {
    lappend watched_pins [$register getName]/QN
}

extract [file rootname $output].before.spef
report_touched before
set setup_before [watched_setup]

# The head and count registers' QN nets carry setup-critical logic. Where a net already has a buffer
# copy of its value, the tail gates load the copy whose output has the most setup slack.
proc net_setup {net} {
    set slack 1e9
    foreach corner $::corners {
        foreach end [find_timing_paths -path_delay max -corner $corner -through [get_nets [$net getName]]] {
            set slack [expr {min($slack, [get_property $end slack])}]
        }
    }
    return $slack
}

proc tail_source {register} {
    set net [qn_net $register]
    set best $net
    set best_slack [net_setup $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
        if {$cell eq "" || ![$cell is_buffer]} {
            continue
        }
        set copy [[[$iterm getInst] getFirstOutput] getNet]
        set slack [net_setup $copy]
        if {$slack > $best_slack} {
            set best $copy
            set best_slack $slack
        }
    }
    puts "eco: tail gates take [$best getName] for [$register getName] ([format %.1f $best_slack] ps of setup)"
    return $best
}
set head_source [tail_source $head]
set count_source [tail_source $count_low]
set source_copies {}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set cells_before [snapshot]
set nets_before [net_pins]
global_route -start_incremental

# EDIT
# The counted beat went to the place behind the tail (head XOR count[0]), so its strobe flag is
# selected by the tail, and the gated event's complement is the event's complement OR the flag's.
#   tail, tail_n = head ^ count[0]                      XOR2 and XNOR2 of the two QN
#   event_n = ev_n | tail & wb0_n | tail_n & wb1_n      AO221 in front of the counter's logic
#   wb0_n, wb1_n                                        a buffer by each flag register
# The event's path into the counter's increment is long, so the select and the OR are one gate.
proc add_gate {master name pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}
# A register with no buffer copy of its own gets one beside it, which drives the wire to the tail
# gates by the counter's logic.
foreach register [list $head $count_low] source_name {head_source count_source} name {head count} {
    if {[set $source_name] eq [qn_net $register]} {
        set copy [odb::dbNet_create $block eco_${name}_n]
        add_gate BUFx4f_ASAP7_75t_R eco_write_$name [dict create A [qn_net $register] Y $copy]
        set $source_name $copy
        lappend source_copies [list eco_write_$name $register]
    }
}
set tail [odb::dbNet_create $block eco_tail]
set tail_n [odb::dbNet_create $block eco_tail_n]
set gated_n [odb::dbNet_create $block eco_event_n]
add_gate XOR2x1_ASAP7_75t_R eco_write_tail [dict create A $head_source B $count_source Y $tail]
add_gate XNOR2x1_ASAP7_75t_R eco_write_tail_n [dict create A $head_source B $count_source Y $tail_n]
foreach iterm $event_loads {
    $iterm disconnect
    $iterm connect $gated_n
}
# The flag registers are the smallest scan flops, and the counter's logic lies some 120 um away, so
# each flag reaches it through a buffer of its own.
set flag_copies {}
foreach register $flags index {0 1} {
    set copy [odb::dbNet_create $block eco_flag${index}_n]
    add_gate BUFx4f_ASAP7_75t_R eco_write_flag$index [dict create A [qn_net $register] Y $copy]
    lappend flag_copies $copy
}
add_gate AO221x2_ASAP7_75t_R eco_write_event [dict create A1 $tail A2 [lindex $flag_copies 0] \
    B1 $tail_n B2 [lindex $flag_copies 1] C $event_n Y $gated_n]
global_connect

# PLACEMENT
# The tail gates and the AO221 go by the counter's logic, since the tail's path on into the counter's
# increment is the one with the least slack to give, and the buffer copies by their registers.
lassign [centre [list $counter {*}[lmap iterm $event_loads {$iterm getInst}]]] x y
place_gate [$block findInst eco_write_event] $x $y
place_gate [$block findInst eco_write_tail] $x $y
place_gate [$block findInst eco_write_tail_n] $x $y
foreach entry $source_copies {
    lassign $entry name register
    lassign [$register getLocation] x y
    place_gate [$block findInst $name] $x $y
}
foreach register $flags index {0 1} {
    lassign [$register getLocation] x y
    place_gate [$block findInst eco_write_flag$index] $x $y
}
filler_placement $::env(FILL_CELLS)
check_placement

estimate_parasitics -placement
report_touched placed
if {[setting ECO_STOP_AFTER_PLACE 0]} {
    exit
}

# INCREMENTAL ROUTING
set rerouted [route_changed $nets_before [file rootname $report_file]]
puts "eco: nets routed again: $rerouted"

# AFTER
set drc_count [rule_violations [file rootname $report_file].check.rpt]
set antennas [check_antennas]
set unrouted [expr {![design_is_routed]}]

extract [file rootname $output].after.spef
report_touched after
set setup_floor [setting ECO_SETUP_MARGIN 60]
set setup_lost {}
dict for {pin slack} [watched_setup] {
    set before [dict get $setup_before $pin]
    puts [format "eco setup through %-36s %7.1f -> %7.1f" $pin $before $slack]
    if {$slack < min($before, $setup_floor)} {
        lappend setup_lost "$pin [format %.1f $slack]"
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

set moved [write_changes $report_file $cells_before $rerouted $drc_count $antennas $unrouted $time_start]
if {$drc_count || $antennas || $unrouted || $moved || [llength $setup_lost]} {
    write_db [file rootname $output]-failed.odb
    utl::error FLW 74 "eco: $drc_count routing violations, $antennas antenna violations, unrouted $unrouted, $moved start cells moved, setup lost at: $setup_lost"
}
write_db $output
write_def [file rootname $output].def
