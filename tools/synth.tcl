# SETTINGS FROM tools.mk
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

# LIBRARIES
# Slow corner, all three Vt flavours. The cells come first because the first file sets the time unit,
# and the macros' Liberty (in ns) comes last.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach lib $cell_libs {
    read_liberty $lib
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
# Views of hardened partitions, where they have been built.
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
    foreach lib $::env(SYNTH_EXTRA_LIBS) {
        read_liberty $lib
    }
}

set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)

# RTL
# A hardened partition stays an instance: its RTL only declares its ports here.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/$top.v
