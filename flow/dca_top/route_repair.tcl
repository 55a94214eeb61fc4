# LAST VIOLATIONS
# Detailed routing can end with a few violations where the band meets the partitions' pin groups.
# The signal nets named in its report lose their wires and are routed again, up to three times.
global all_args
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_route_drc.rpt

proc violating_nets {report_file} {
    set nets {}
    set file [open $report_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                lappend nets $name
            }
        }
    }
    close $file
    return [lsort -unique $nets]
}

for {set round 1} {$round <= 3} {incr round} {
    set destroyed 0
    foreach name [violating_nets $report_file] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    if {$destroyed == 0} {
        break
    }
    puts "route repair: round $round, $destroyed nets routed again"
    detailed_route {*}$all_args
}
