foreach lef $::env(SPARE_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_IMAGE_DEF)

# SPARE CLUSTERS
# The spare and tie cells are highlighted over the placed cells; wires would hide them.
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  error "no instance in $::env(SPARE_IMAGE_DEF)"
}
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
select -type Inst -name spare_* -highlight 0
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -resolution $::env(SPARE_IMAGE_RESOLUTION) {*}$options $::env(SPARE_IMAGE)
