# PLACED DESIGN, ONE CORNER
# Each corner's view is written in a session of its own, since a session holding both corners gives
# the fast view the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)

# CONSTRAINTS
# The view must not count the slow-corner driving cell into every arc, so the functional constraints
# are read without their set_driving_cell line.
set file [open $::env(PROJECT_DIR)/constraints/dca_bank.func.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
set views_sdc $::env(BANK_DIR)/dca_bank.views.sdc
set file [open $views_sdc w]
puts $file $constraints
close $file
read_sdc $views_sdc
estimate_parasitics -placement

# VIEWS
write_timing_model -corner $corner -library_name dca_bank_$corner $::env(BANK_DIR)/dca_bank.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(BANK_DIR)/dca_bank.lef
}
