set platform $::env(TOP_PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
  $platform/lef/fakeregfile_64x64.lef $::env(TOP_BANK_LEF)] {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# ECO REGION
# The ECO's gates and their nets are highlighted over M1 to M4, in the box that holds the gates.
set block [ord::get_db_block]
set box {}
foreach inst [$block getInsts] {
  if {[string match eco_write* [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
}
if {$box eq ""} {
  error "no ECO gate in $::env(TOP_DEF)"
}
set margin 8000
lassign $box x0 y0 x1 y1
set area [list [expr {($x0 - $margin) / 1000.0}] [expr {($y0 - $margin) / 1000.0}] \
  [expr {($x1 + $margin) / 1000.0}] [expr {($y1 + $margin) / 1000.0}]]
select -type Inst -name eco_write* -highlight 0
select -type Net -name eco_* -highlight 1
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.1 {*}$options $::env(TOP_IMAGE)
