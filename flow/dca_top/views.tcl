# ROUTED DESIGN, ONE CORNER
# Each corner's views are written in a session of their own, since a session holding several corners
# gives every view the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
set views $::env(TOP_VIEWS_DIR)
set label $::env(TOP_VIEW_LABEL)

# CONSTRAINTS
# The timing model must not count the slow-corner driving cell into every arc, so the functional
# constraints are read without their set_driving_cell line.
set file [open $::env(TOP_SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
set views_sdc $views/dca_top.$label.sdc
set file [open $views_sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The partitions are macros here, so the top's parasitics end at their pins.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dca_top_$label.spef
read_spef $views/dca_top_$label.spef

# VIEWS
write_timing_model -corner $corner -library_name dca_top_$label $views/dca_top_$label.lib
if {$label eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/dca_top.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/dca_top.v
}
