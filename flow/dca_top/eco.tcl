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
puts "eco: event net [$event_n getName], loads [llength $event_loads]: [lmap iterm $event_loads {$iterm getName}]"
set watched_pins {}
foreach register [list $counter {*}$flags $head $count_low] {
    lappend watched_pins [$register getName]/QN
}

extract [file rootname $output].before.spef
report_touched before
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
set tail [odb::dbNet_create $block eco_tail]
set tail_n [odb::dbNet_create $block eco_tail_n]
set gated_n [odb::dbNet_create $block eco_event_n]
add_gate XOR2x2_ASAP7_75t_R eco_write_tail [dict create A [qn_net $head] B [qn_net $count_low] Y $tail]
add_gate XNOR2x2_ASAP7_75t_R eco_write_tail_n [dict create A [qn_net $head] B [qn_net $count_low] Y $tail_n]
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
# The tail gates go by count[0], whose register is the weaker driver, the flag buffers by their
# registers and the AO221 by the counter's logic. The rest of each run of fill cells is filled again.
lassign [$count_low getLocation] x y
place_gate [$block findInst eco_write_tail] $x $y
place_gate [$block findInst eco_write_tail_n] $x $y
lassign [centre [list $counter {*}[lmap iterm $event_loads {$iterm getInst}]]] x y
place_gate [$block findInst eco_write_event] $x $y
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

set moved [write_changes $report_file $cells_before $rerouted $drc_count $antennas $unrouted $time_start]
if {$drc_count || $antennas || $unrouted || $moved} {
    write_db [file rootname $output]-failed.odb
    utl::error FLW 74 "eco: $drc_count routing violations, $antennas antenna violations, unrouted $unrouted, $moved start cells moved"
}
write_db $output
write_def [file rootname $output].def
