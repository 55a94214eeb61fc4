# SCAN FLOP SWAP
# The platform has no scan insertion, so each DFFHQN becomes the SDFH of the same drive and Vt. The
# new cell keeps the instance name, so registers still match the RTL by name. SE goes to scan_en,
# and SI is joined when the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 3 "no scan twin SDFH${drive}_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}__plain
    set scan [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
