# PLACEMENT PICTURE
set platform $::env(BANK_PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef] {
    read_lef $lef
}
read_def $::env(BANK_DEF)
# The rails would hide the cells, so this session drops the supply wiring before drawing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -width 1200 $::env(BANK_IMAGE)
