set platform $::env(TOP_PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
  $platform/lef/fakeregfile_64x64.lef $::env(TOP_BANK_LEF)] {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# The supply grid covers the whole die and would hide the partitions and the band's cells, and the
# top's M5 to M7 wires would hide the rest: the picture shows M1 to M4.
set resolution [expr {[info exists ::env(TOP_IMAGE_RESOLUTION)] ? $::env(TOP_IMAGE_RESOLUTION) : 0.12}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$options $::env(TOP_IMAGE)
