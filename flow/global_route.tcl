# prach global route

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_DIR)/shift_hold.odb
propagate_loaded
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# Route signals on M2 to M7 and the clock trunk on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# Route, and write the congestion of the last round
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Repair setup and hold on the routed estimates, then route the changes
estimate_parasitics -global_routing
read_sdc_timed $::env(FLOW_SDC)
repair_design
# Keep the buffers of the shift-mode hold repair, which the functional constraints see as idle
repair_timing -setup -setup_margin 5 -skip_buffer_removal
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

report_stage global_route
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 > $reports/global_route_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $reports/global_route_paths.rpt

save_stage global_route
