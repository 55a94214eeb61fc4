# laypnr: trial global route of the placed top on a copy of the design, which it leaves unchanged.
read_db $::env(TOP_DB)
source $::env(TOP_FLOW_DIR)/fastroute.tcl
set routable [check_routability -report_file $::env(TOP_ROUTABILITY_REPORT)]
puts "routable $routable"
