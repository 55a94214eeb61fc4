# PLACED DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# VIEWS
write_def $::env(BANK_PLACED_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(BANK_PLACED_NETLIST)

# The equivalence check compares functional logic only, so its copy has no scan outputs.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(BANK_EQUIV_NETLIST)

# AREA AND UTILIZATION
set report [open $::env(BANK_PLACEMENT_REPORT) w]
set cells 0
set cell_area 0.0
set macro_area 0.0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
puts $report [format "placement cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# OVERFLOW OF THE LAST GLOBAL PLACEMENT
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
set overflow unknown
foreach line [split [read $log] \n] {
    if {[regexp {overflow:\s*([0-9.]+)} $line -> value]} {
        set overflow $value
    }
}
close $log
puts $report "overflow $overflow at the end of global placement"
close $report

# ROUTING ESTIMATE
# A global route of the placement shows the congestion early. Its database is not kept.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(BANK_DIR)/congestion.rpt
